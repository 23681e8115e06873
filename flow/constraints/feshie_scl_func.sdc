# feshie_scl constraints added in the functional mode, read after feshie_scl.sdc

# Scan inputs
# scan_en is held low in this mode, and the scan check of the final netlists
# (tests/scan/scan_chains.py) fails unless every scan_in port reaches SI pins alone and
# every SE pin follows scan_en. No SI pin is selected, so no functional path starts at a
# scan_in port. Timed at isp_clk, the ports' nets to the far lanes' chains were the
# worst setup endpoints of run top-m after global routing (-174.4 ps at u_lane7/scan_in[0]).
set_false_path -from [get_ports scan_in*]
