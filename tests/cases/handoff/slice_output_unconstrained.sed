# out_valid left without its output delays
# input: build/handoff/slice/slice_func.sdc
# fails: unconstrained or incomplete
/^set_output_delay .*\[get_ports {out_valid}\]$/d
