# Martos-HBA block settings, by stage of the flow

set design(name) hba
set design(threads) 8
# The tree and the global route run on four threads, so that they can run beside a detailed route. The
# count is fixed per stage, since a stage repeats exactly only at the same count.
set stage_threads(clock) 4
set stage_threads(global_route) 4
# The detailed route's memory follows its progress, not its threads: 12.1 GB at 8 threads and 12.5 GB at 10
# a tenth of the way into the first pass, and 37.8 GB at the peak on 8 (flow 7) against 40.7 GB on 12 (flow 9,
# 110 minutes against 147). The detailed route and the ECO routes therefore take 12 of the 15 cores, since they
# run alone.
set stage_threads(detail_route) 12

# kit
set kit_settings(base_vt) LVT
set kit_settings(fast_vt) SLVT
set kit_settings(fast_vt_cap) 0.32
set kit_settings(extra_dont_use) {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set kit_settings(macros) {fakeram_256x128 fakeram7_64x256}

# parasitics
# Layer R (kohm/um) and C (fF/um) and via R (kohm) fitted by make rc-correlation to our extraction of flow 7's
# detailed route; they replace the kit's setRC values for these layers. Note that they lower the global
# route's estimate of wire delay, which was already short of extraction (routing record, RC correlation of
# flow 7).
set parasitics(M2) {resistance 2.974e-02 capacitance 0.2261}
set parasitics(M3) {resistance 3.129e-02 capacitance 0.1457}
set parasitics(M4) {resistance 1.802e-02 capacitance 0.2228}
set parasitics(M5) {resistance 1.899e-02 capacitance 0.1741}
set parasitics(M6) {resistance 1.186e-02 capacitance 0.1718}
set parasitics(M7) {resistance 1.250e-02 capacitance 0.1879}
set parasitics(V1) {resistance 1.748e-02}
set parasitics(V2) {resistance 1.773e-02}
set parasitics(V3) {resistance 1.771e-02}
set parasitics(V4) {resistance 1.219e-02}
set parasitics(V5) {resistance 1.220e-02}
set parasitics(V6) {resistance 8.631e-03}

# synthesis
set synth(clock_period_ps) 1000
set synth(margin_ps) 250

# floorplan
set floorplan(utilization) 0.54
set floorplan(aspect) 1.6
set floorplan(core_margin) 2.16
set floorplan(halo) 1.08
set floorplan(pin_channel) 16.2
set floorplan(mouth_depth) 10.8
set floorplan(min_row_width) 14.0
set floorplan(pin_layers_horizontal) {M4 M6}
set floorplan(pin_layers_vertical) {M5}

# Core size in um, empty until RTL freeze, then fixed here.
set floorplan(core_width) 327.456
set floorplan(core_height) 204.660

# power grid
# The M8 and M9 straps cross under every bump. VSS bumps stand at multiples of the bump pitch and VDD
# bumps half a pitch further, so the mesh pitch is a seventh of the bump pitch (VDD 3.5 pitches from
# VSS), and the first VSS strap is centred one pitch from the die's origin.
set pdn(bump_pitch) 50.0
set pdn(mesh_width) 2.0
set pdn(mesh_pitch) 7.143
set pdn(mesh_spacing) 1.571
set pdn(mesh_offset) 4.983
set pdn(m7_width) 0.544
set pdn(m7_spacing) 4.856
set pdn(m7_pitch) 10.8
set pdn(cut_pitch_m6_m7) {0.34 0.08}
set pdn(cut_pitch_m7_m8) {0.16 0.16}
set pdn(cut_pitch_m8_m9) 0.114

# placement
set place(density) 0.62
set place(setup_margin) 20

# scan
set scan(clk_chains) 8
set scan(pclk_chains) 1
set scan(flop_prefix) DFFHQN
set scan(scan_prefix) SDFH
set scan(synchronizer_stage) {^(.*)\.stage([0-9]+)(\\\[[0-9]+\\\])?\$}
set scan(row_height) 10.8

# floorplan and scan check
set check(utilization_tolerance) 0.01
set check(aspect_tolerance) 0.01
set check(centre_tolerance) 0.10
set check(macros) 21
set check(channel_blockages) 11
set check(top_signal_layer) M7
set check(pin_sides) {
    upd_* west
    rpt_* east
    apb_* north
    pclk north
    presetn north
    scan_* south
    clk south
    rst_n south
}

# clock tree
set cts(root_port) clk
set cts(root_buffer) BUFx24_ASAP7_75t_L
set cts(buffers) {BUFx12_ASAP7_75t_L}
set cts(cluster_size) 20
set cts(cluster_diameter) 40
# A leaf's registers must fit in a square this wide (um), the builder's own cluster diameter. On flow 8's global
# route, leaves up to 30 um across read at most 36 ps of clock-pin slew at TT, 30 to 45 um up to 50 ps, and all
# six over 60 ps were wider than 45 um. A gap this wide (um) between registers is where a wide leaf is cut.
set cts(leaf_span) 40
set cts(leaf_gap) 10
# wide branches (clock.tcl): a tree buffer driving more than branch_fanout tree buffers over more than
# branch_hpwl um of half-perimeter gets a level of branch buffers, each for at most branch_group of them
set cts(branch_fanout) 8
set cts(branch_hpwl) 150
set cts(branch_group) 6
set cts(clock_gate) ICGx*
set cts(macro_clock_pin) clk
set cts(buffer_distance) 50
set cts(port_tolerance) 9
set cts(level_buffer) BUFx12_ASAP7_75t_L
set cts(level_buffer_ps) 18
set cts(level_chain_max) 8
set cts(level_percentile) 0.85
set cts(macro_neighbours) 20
# Flow 7's tree stage read +1.0 ps setup on the placement estimate and sign-off +12.5 ps, a loss of -11.5 ps.
# The specification puts the margin between the loss and 25 ps above it, -11.5 to +13.5 ps here.
set cts(setup_margin) 10
set cts(hold_margin) 10
set cts(hold_buffer_percent) 20

# routing
set route(adjustments) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route(macro_extension) 2
set route(congestion_iterations) 50
set route(setup_margin) 10
# Between flow 7's global route and our extraction of its detailed route, read for each corner, the hold slack
# of the 1,506 endpoints then within 10 ps of a miss at FF fell by at most 11.6 ps on 99% of them (6.4 ps on
# 95%, 19.7 ps at worst), so hold is repaired to this margin (ps), with at most this share of new buffers (%).
set route(hold_margin) 12
set route(hold_buffer_percent) 5
# Extraction read signal slews up to 14% over the estimates that repair_design works on (flow 3:
# 29 pins over Liberty's 320 ps after the ECO round), so the last two repairs keep a margin, in percent.
set route(slew_margin) 15
set route(end_iteration) 64

# ECO round
set eco(setup_margin) 5
set eco(hold_margin) 5
set eco(slew_margin) 15
# slew stage: the buffer that takes the far half of a signal net that no larger driver mends
set slew_split(buffer) BUFx12f_ASAP7_75t_L
set eco(hold_buffer_percent) 5
set eco(end_iteration) 20
# pins that earlier attempts of a stage may have found without an access point before the stage gives up
set eco(route_attempts) 8
# delay cells that hold repair may use, in the first round and in the second
set eco(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco(second_hold_cells) {}
# pins that the router found without an access point in an earlier round (flows 3, 4 and 5)
set eco(reroute_pins) {{u_sketch.u_window.g_entry\[4\].word\[20\]$_DFF_P_/SE} {u_host.c3_op\[71\]$_DFF_P_/D} {u_host.c3_op\[81\]$_DFF_P_/D} {u_beacon.u_window.g_entry\[2\].key\[1\]$_DFF_P_/D} {u_report.u_fifo.g_entry\[5\].word\[72\]$_DFF_P_/SI} {u_report.u_fifo.g_entry\[0\].word\[42\]$_DFF_P_/SE} {u_sketch.c5_word\[137\]$_DFF_P_/SE} {u_sketch.c4_word\[31\]$_DFF_P_/SI}}
# slow-corner clock-pin slew over which a clock leaf is split in the ECO round; empty: none
set eco(clock_slew_ps) 60
# a round writes its input through when setup is at least this (ps) and hold at least this (ps), with no slew
# or capacitance miss and no clock pin over eco(clock_slew_ps). The setup bound is the threshold swap's
# measured reach, which needs no new wires: flow 7's swap took 20 cells to SLVT and gained 11.8 ps, the most
# that a run of the stage has shown, and the stage swaps up to vt_swap(setup_margin_ps), so a miss of
# 11.8 - 3 = 8.8 ps or less is left to it; a larger one gets the round's setup repair.
set eco(pass_setup_ps) -8.8
set eco(pass_hold_ps) 1

# last setup repair on the routed database, by threshold swap alone: margin in ps, rounds, and the paths
# taken in each round
set vt_swap(setup_margin_ps) 3
set vt_swap(rounds) 20
set vt_swap(paths) 20
# hold phase: clock buffers above hold endpoints short of the margin (ps), at most this many rounds, and the
# farthest that a port register may then lie from its clock's mean arrival (ps)
set vt_swap(hold_margin_ps) 3
set vt_swap(hold_rounds) 30
set vt_swap(port_window_ps) 27
