# laypnr's repair on extracted wires: each round repairs, routes and extracts
# again, and a round that loses slack is undone. Hold keeps 0.05 ns in hand.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
