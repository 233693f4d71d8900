# Repair of the routed database

# Hold binds at FF and setup at SS. TT lies between them on both counts (run 06: hold +11.9 ps,
# setup +192.5 ps at TT), so it is left out of the session.
set eco_corners {SS FF}

# A database is repaired only where it misses sign-off's own bars on its extraction: negative
# setup or hold slack, or a slew or capacitance over its limit. Otherwise it passes through
# unchanged.
set eco_setup_trigger_ps 0
set eco_hold_trigger_ps 0

# Once repair with new cells starts it aims above the bars, in ps. Each new cell costs wires in
# the most crowded part of the block (run 10: 45 hold buffers west of the reorder SRAMs left 43
# router markers), so the hold margin of this step is small: the threshold-voltage step ahead
# of it gives the larger margin wherever a swap can. ECO_HOLD_MARGIN_PS sets both the hold
# trigger and the hold margin of this step, which forces a repair on a database that passes.
set eco_setup_margin_ps 3
set eco_hold_margin_ps 1
if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} {
  set eco_hold_trigger_ps $::env(ECO_HOLD_MARGIN_PS)
  set eco_hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
}

# Held at 0 for timing, free while slew and capacitance are read
set eco_free_ports {test_mode}

# Delay cells tried in this order at an endpoint that hold repair leaves below its margin, and
# the most endpoints treated so
set eco_delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_delay_endpoints 200

# Legalization moves only new and resized cells. Where one finds no site, the unchanged cells
# this close to it in um may move too, in two widening steps.
set eco_unlock_windows_um {5 10}

# The most nets that may lose their wires. A repair that touches more is stopped before routing
# rather than have much of the block routed again.
set eco_max_rerouted_nets 3000

# Nets whose pins lie this close in um to those of a net routed again keep their guides, so
# that the router may move them too. A window of 1 um left 40 shorts and end-of-line markers on
# run 09's database between the new wires and held nets, which the router could not move; a
# window wider than the die keeps every net's guides, as in the ECO sequence of the signoff
# command's closing notes, and the router keeps the wires of nets that break no rule.
set eco_route_window_um 300

# Rounds of detailed routing when the router stops on a pin without access point (DRT-1231)
set eco_route_attempts 3

# The threshold-voltage step treats every path below this hold slack at FF on the routed
# extraction, in ps. A swap needs no new cell or wire, so it aims above the bar: hold inside a
# block reads a few ps worse in a top's flat timing.
set eco_vt_hold_margin_ps 5

# It also treats every path below this hold slack at FF on the extraction with a grounded wire
# on every reserved M7 track, in ps. In run 10 those wires cost 7.6 ps of hold at
# u_weight.input_packet_exponent[5] and 5.9 ps at a scan input of u_exact.u_mac_a, both of which
# passed the 5 ps margin above on the routed extraction.
set eco_vt_quiet_hold_margin_ps 2

# A cell on a hold path goes one threshold voltage slower (SLVT to LVT, LVT to RVT) only where
# the setup slack through it is at least this, in ps: the slower flavour is slower at SS as
# well. An SLVT register taken straight to RVT with 47 ps of setup slack through it missed setup
# by 6.9 ps on run 10's database.
set eco_vt_setup_reserve_ps 40

# A launching register goes one flavour slower only where its own inputs keep at least this hold
# slack, in ps: at FF the RVT scan register's hold time is up to 6 ps above the LVT one's (SE), and its
# clock-to-output about 6 ps longer
set eco_vt_flop_hold_reserve_ps 10

# Hold at FF in the switching case of the reserved-track study (make coupling-study: every block
# net with twice its coupling to the top's wires late and none early) is a listed miss at -49.9
# ps, its best figure. The buffers step lifts every endpoint below this floor to it, in ps
# (flow/switching_hold.tcl), so that a new layout does not leave it worse; the 5 ps between
# them cover the routing round the new cells, which the study sees only on the final database.
set eco_switching_hold_floor_ps -45

# Sign-off holds every clock pin to 60 ps of slew at TT. A net with a pin over the trigger gets a
# buffer for its far loads (flow/clock_slew.tcl).
set eco_clock_slew_limit_ps 60
set eco_clock_slew_trigger_ps 55
