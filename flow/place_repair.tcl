# setup repair before detailed placement
# Global placement tries its repair virtually (flow/config.mk), so the resize step buffers the high-fanout nets of the placed netlist on its own, in chains of up to twelve buffers on the CORDIC sign nets (-490 ps at placement in run r17). Timing repair rebuilds them here, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -verbose
