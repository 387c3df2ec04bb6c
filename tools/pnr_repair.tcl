# Repair settings of laypnr, sourced with the constraints at every layout stage (read_constraints in flow/lib/kit.tcl).
#
# laypnr's repair cures nets that switching neighbours could throw: nets into hardened blocks and wires over them
# get sharper edges (RSZ-9972 counts them), resets too. No limit of the specification asks for that: sign-off
# judges slew, capacitance and fanout against Liberty and the SDC, and repair_design still repairs those. In release
# 1.0 the cures put 4,877 buffers on 4,315 of the top's nets at its global route, most of its slew and load buffers.
set_signoff_parts -noise_cures 0
