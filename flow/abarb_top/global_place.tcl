# Scan chains, stitched by placement through the partitions' own chains
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
scan_stitch -plan $::env(SCAN_CHAINS) -first_stages $::env(SCAN_FIRST_STAGES) \
  -buffer $::env(SCAN_PORT_BUFFER) -macros $::env(SCAN_BLOCK_CHAINS) \
  -report $::env(RESULTS_DIR)/scan_chains.json

# Supply pins of the scan port buffers
global_connect
