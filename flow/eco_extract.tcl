source flow/common.tcl
# the routed database's parasitics for the ECO repair, in a session that writes no database
read_db $flow/$::env(ECO_INPUT).odb
source flow/extract.tcl
write_routed_spef $::env(ECO_INPUT)
