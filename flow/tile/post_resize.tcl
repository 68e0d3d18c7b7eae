# Output drive after buffering
# Detailed placement, the next step, legalizes the moved and resized buffers.
source $::env(TILE_FLOW_DIR)/output_drive.tcl
tile_output_drive 1
