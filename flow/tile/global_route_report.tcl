# Global route summary

source $::env(TILE_FLOW_DIR)/stage_report.tcl
tile_stage_summary grt
