# RTL elaboration shared by synthesis and the revision proof
# Arrays become registers one word at a time (no wide ports) and state machines keep the RTL's encoding, so that
# every register keeps its RTL name and meaning and can be paired with the RTL's: with wide ports, the 24-entry
# dump arrays became three 152-bit words whose bit names no longer followed the entries. Nor are registers merged
# into read ports (-nordff): the realignment's fit_token, which holds cordic_token[4], went into that array's read
# port and came back from memory_map as 13 unnamed flip-flops without its reset.
proc elaborate {top files args} {
  read_slang {*}$args --top $top {*}$files
  hierarchy -check -top $top
  yosys proc
  flatten
  opt_clean
  memory -nomap -nowiden -nordff
  memory_map
  opt_clean
}
