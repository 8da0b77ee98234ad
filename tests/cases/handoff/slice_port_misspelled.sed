# cmd_dir misspelled in the slice's SDC
# input: build/handoff/slice/slice_1250mhz_func_ss.sdc
# fails: unmatched objects
s/\[get_ports {cmd_dir}\]/[get_ports {cmd_dri}]/g
