# DEF of the ECO's edited database, for the held-wire route
read_db $::env(EDIT_DB)
write_def $::env(EDITED_DEF)
