# laypnr's repair on extracted wires: each round repairs, routes and extracts
# again, and a round that loses slack is undone. Hold keeps 0.08 ns in hand,
# because the fast corner's wires read up to 15 ps less hold slack at
# sign-off than in this repair. 0.05 left +0.068 ns there;
# 0.08 cost 36 more buffers.
repair_routed_timing -hold_margin 0.08 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
