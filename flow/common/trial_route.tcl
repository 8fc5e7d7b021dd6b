read_db $::env(TRIAL_DB)
set_global_routing_layer_adjustment M2-$::env(TRIAL_TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(TRIAL_TOP_LAYER) -clock M5-$::env(TRIAL_TOP_LAYER)
global_route -allow_congestion -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt -verbose
write_def $::env(TRIAL_OUT)/placed.def
