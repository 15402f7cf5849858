# the top's settings of the slew stage (flow/slew_eco.tcl), in a file of their
# own so that the earlier stages, which read flow/mlse_cluster_route.tcl, are
# not rebuilt when they change

# In run record 21 the ECO stage left 22 clock pins over 60 ps at TT, worst
# 71.0 ps, all on leaves of the feed FIFO's gated entry clocks whose drivers
# stood 15 to 40 um from their sinks or whose sinks stood in two groups up to
# 80 um apart, and five signal nets over or within 5% of the 320 ps
# max_transition: three of one sink, two of them 127 um long on M2 and M3 with
# 8.1 kohm and 33 fF, and two of 59 and 122 sinks. Sign-off reads the same
# clock slews from its own extraction, so clock pins are judged against 57 ps,
# the ECO stage's 5% margin under its 60 ps; with 55 ps (run record 21, trial
# A) the stage also split the deskew history's leaves at 55.2 and 55.8 ps, and
# hold at FF fell to -8.1 ps within the history
set slew_eco_clock_target 57
set slew_eco_distance 12

# Multiples of each layer's minimum width for a net that takes the wide rule.
# The kit's rules M4.W.3 to M7.W.3 forbid an even multiple of the minimum width
# on M4 to M7, so those layers take three times it; M2 and M3 have no such rule
# and take twice it. In run record 21, twice the width on every layer left 8
# markers of M4.W.3 on one net
set slew_eco_wide {M2 2 M3 2 M4 3 M5 3 M6 3 M7 3}

# Port registers clocked early. In run record 24 sign-off read the reset
# synchronizer's last stage (core_reset) 57.7 ps before the mean clock
# arrival of the port registers at SS, against 55.6 ps allowed, where this
# stage's extraction of its input read it 42.2 ps before the mean: the stage
# reads 15.5 ps less than sign-off does. A port register more than 30 ps
# before the mean here gets a buffer ahead of its clock pin. Its path to the
# core's reset tree had 29.9 ps of setup slack at SS and its input 59.9 ps of
# hold at FF on that extraction
set slew_eco_port_early 30
set slew_eco_port_buffer BUFx2_ASAP7_75t_R

# hold after the clock edits (flow/slew_hold.tcl): the ECO stage's margin of
# 4 ps for the rerouting of neighbours' nets
set slew_eco_hold_margin 4
