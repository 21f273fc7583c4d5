# laypnr: repair on extracted wires between detailed routing and fill.
# It routes and extracts again after each round and undoes a round that
# loses, which the open flow would do by hand as an ECO.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
