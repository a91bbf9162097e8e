Integration notes
=================

``cid_top`` is a flat hard block with seven SRAM macros inside. The chip top
connects its ports as the interface specification gives them and powers it
through the ``vccd1`` and ``vssd1`` straps on met5. Signals use met1 to met4
only, so the chip top may route over the block on met5 alone.

Hand-off views
--------------

The views below are to come from the flow's last stages. The flow ends at
detailed placement for now, so none of them has been built yet, and the
table gives the tool that is planned for each.

==========================  =================================================
View                        Made by
==========================  =================================================
GDS                         the flow's final stage, streamed by KLayout
LEF abstract                OpenROAD ``write_abstract_lef`` on the final database
Liberty, per corner         OpenROAD ``write_timing_model``, one session a corner
Scan netlist                OpenROAD ``write_verilog`` after stitching
SPEF, per corner            OpenROAD extraction with the kit's rules
SDC                         ``constraints/cid_top.func.sdc`` and
                            ``constraints/cid_top.shift.sdc``
Routed database             ``build/cid_top/final.odb``
==========================  =================================================

Clocks and resets
-----------------

The three clocks ``clk``, ``ring_clk`` and ``pt_clk`` are asynchronous to each
other and enter on the north edge. The chip top must keep them unrelated in
its own constraints. ``rst_n`` and ``ring_rst_n`` are asynchronous and are
synchronized inside the block, so they need no timing at the chip top beyond a
bound of one ``clk`` period on their wires. Each reset must be held low for at
least four cycles of its clock while the clock runs.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, as
in the constraints. The sample stream has 5.6 ns on either side of the block
edge, the events 5.0 ns, the ring 20 ns and the pass-through bus 4.0 ns. The
pass-through bus has no reset and no function inside the block beyond its two
``pt_clk`` stages. Its inputs are on the west edge and its outputs on the east
edge at matching heights.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and all three clocks run at 25 MHz. Nine
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk``, chain 7 on ``ring_clk`` and chain 8 on ``pt_clk``, so a chip-level
chain that joins two of them needs its own lock-up stage, which the block does
not have. The clock gates are ``sdlclkp`` cells whose ``SCE`` pin follows
``scan_en``.

IR drop
-------

The block's own limit is 3% per rail at 5 mW for each SRAM, fed at the west
and east ends of the met5 straps. A chip-level grid adds its own drop to the
block's, so the chip top must leave the block that share of the budget.
