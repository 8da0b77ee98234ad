# out_valid left without its output delays
# input: build/handoff/slice/slice_1250mhz_func_ss.sdc
# fails: unconstrained or incomplete
/^set_output_delay .*\[get_ports {out_valid}\]$/d
