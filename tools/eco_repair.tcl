# laypnr's routed repair, with the released cells locked. Its own extraction leaves
# out the slow corner's capacitance spread, which cost the worst path 0.2 to 0.3 ns,
# so it aims ECO_ROUTED_REPAIR_AIM past the setup margin. Hold is left to the flow's
# rounds.
set locked [lock_released]
repair_routed_timing -rounds 3 -all_gains -skip_hold \
    -setup_margin [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_ROUTED_REPAIR_AIM)}] \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
    -design_args $::env(REPAIR_TOOL_OPTIONS)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
