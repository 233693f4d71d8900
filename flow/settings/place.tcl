# Placement

set place_density 0.60
# Signals stay off M7. Every free M7 track lies beside a reserved one, so a signal there couples
# to the top's wire, and its line ends crowd the reserved tracks. M7 keeps the trunks and straps.
set signal_layers M2-M6
set clock_layers M2-M7
set scan_chains 8
set report_paths 5

# Setup repair after legalization: 20 ps of margin, in ps like the SDC
set setup_margin_ps 20
set repair_passes 10

# Electrical repair aims below the limits, since routed wires come out longer than estimated
set slew_margin_percent 20
set cap_margin_percent 20

# Port buffers, and tie cells at most this far from their loads, in um
set port_buffer BUFx2_ASAP7_75t_R
set tie_separation 5
