read_db $::env(FLOW_IN)
write_def $::env(FLOW_OUT)
