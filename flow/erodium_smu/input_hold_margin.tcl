# Flat timing takes the budgets' reference register from every register of
# the design, the slices' included, and read ingest hold 15 ps worse than the
# top alone. The flow repairs the core clock's input ports to 20 ps past
# their hold budget to cover that.
set_input_delay {*}$core_outside -min -20 $ingest_inputs
set_input_delay {*}$core_outside -min -20 $core_scan_inputs
