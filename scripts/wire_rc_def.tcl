# the routed wires of a database as DEF, for scripts/wire_rc_fit.py
read_db $::env(WIRE_RC_DB)
write_def $::env(WIRE_RC_DEF)
