# Functional mode of both levels: the scan enable is idle
#
# Read ahead of the level's functional constraints, which drop their false
# path from scan_en to scan_out once scan_en_idle is set.
#
# Scan protocol (doc/plan.rst, Scan): the scan enable is slow. The tester
# raises scan_en, shifts at the shift clock, lowers scan_en, leaves at
# least one full shift-clock cycle (10 ns) with no clock edge, and then
# pulses one capture edge; no capture is at speed. In functional operation
# scan_en is 0, so sign-off's functional mode holds it there, and its
# transitions into every scan flop's SE pin and every clock gate's test
# enable are timed in the shift mode, against the 10 ns shift clock.
#
# The flows read the functional constraints without this file, so that
# they time scan_en at the core clock as well, which covers the shift
# paths' hold and over-constrains the scan enable trees.
set ::scan_en_idle 1
set_case_analysis 0 [get_ports scan_en]
