source flow/settings.tcl
source flow/procs.tcl

# sign-off's extraction: the kit's rules at their nominal model, on the DEF read with the views, so that vias
# keep the technology LEF's resistance
read_views
read_def $::env(DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
