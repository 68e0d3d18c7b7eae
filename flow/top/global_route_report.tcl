# Global route summary

source $::env(TOP_FLOW)/stage_report.tcl
top_stage_summary grt
