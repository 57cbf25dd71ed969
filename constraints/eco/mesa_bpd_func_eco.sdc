# Mesa-BPD functional mode at the ECO's margins

source constraints/mesa_bpd_func.sdc

# Raise hold uncertainty to the ECO's 60 ps
set_clock_uncertainty -hold 0.06 [all_clocks]
# Tighten the transition limit to the ECO's 0.6 ns
set_max_transition 0.6 [current_design]
