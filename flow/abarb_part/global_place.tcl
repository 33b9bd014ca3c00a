# Scan chains, stitched by placement
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
scan_stitch -plan $::env(SCAN_CHAINS) -first_stages $::env(SCAN_FIRST_STAGES) \
  -buffer $::env(SCAN_PORT_BUFFER) -report $::env(RESULTS_DIR)/scan_chains.json

# Supply pins of the buffers that timing-driven placement and the scan ports added
global_connect
