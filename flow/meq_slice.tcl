# ----------------------------------------------------------------------------
# meq_slice.tcl    Slice top-level settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis and cell flavours
# ============================================================================

# The base maps to LVT and RVT. The 1.5 GHz grade adds the kit's SLVT cells: synthesis takes SLVT twins
# where the clock needs them, the leakiest twin counted 30% larger than its area (the kit's default, 4%,
# gave the lane 43% SLVT; 30% gave it 8% and a smaller netlist than the base's, run H2). After that only a
# threshold swap on paths that still fail may take SLVT (setup.tcl, setup_repair).
set synth(vts) {LVT RVT}
if {$grade eq "1500"} {
    set synth(vts)        {LVT RVT SLVT}
    set synth(leak_price) 0.3
    set vts               {LVT RVT SLVT}
}

# ============================================================================
# Floorplan
# ============================================================================

set floorplan(kind)          top
set floorplan(margin)        1.08
set floorplan(macro_halo)    1.0
set floorplan(south_channel) 16.2
set floorplan(north_channel) 11.88
set floorplan(west_strip)    8.1
set floorplan(east_strip)    8.1
set floorplan(gap)           5.4
set floorplan(max_channel)   12.0
set floorplan(partitions)    {u_corr u_lane0 u_lane1 u_lane2 u_lane3}

# Pipeline stages held to bands of their channels: S0 beside the sample pins, transmit stage 1 along the
# south edge and stage 2 along the north edge in the west half, and the O registers in the east half of the
# north channel under the revision B pins. The placer keeps other cells out of these bands, so they are
# only as deep as their flops need.
set floorplan(regions) {
    {sample_input    {1.08 5.4 32.4 {$floorplan(south_channel) - 1.08}}                                  {u_input.beat_*}}
    {transmit_south  {36.0 1.08 {$die_width * 0.5} 5.4}                                                  {u_transmit.stage*}}
    {transmit_north  {36.0 {$die_height - 5.4} {$die_width * 0.5} {$die_height - 1.08}}                  {u_transmit.txb_out*}}
    {symbol_output   {{$die_width * 0.5} {$die_height - 5.4} {$die_width - 1.08} {$die_height - 1.08}}   {u_output.eq_*}}
}

# Dense bands alternate between two layers so that neighbouring pins sit two tracks apart. The transmit bus
# starts 40 um from the west corner, where the sample bus and S0 take the south channel's tracks. The register
# port keeps to the east quarter, so that its logic and the CSR stay off the sample fan-out's way east.
set pins(bands) {
    {left    1.5                     24.5                      {M4 M6} {smp_data[*] smp_valid smp_frame}}
    {right   {$die_height - 11.5}    {$die_height - 0.5}       {M4 M6} {eq_data[*] eq_valid eq_frame}}
    {bottom  40.0                    {$die_width * 0.5 - 12}   M5 {txb_in[*]}}
    {top     40.0                    {$die_width * 0.5 - 12}   M5 {txb_out[*]}}
    {bottom  {$die_width * 0.5 - 8}  {$die_width * 0.5 + 8}    M5 {clk rst_n rp_clk rp_rst_n}}
    {bottom  {$die_width * 0.5 + 12} {$die_width * 0.72}       M5 {scan_en scan_in[*] scan_out[*]}}
    {bottom  {$die_width * 0.72 + 4} {$die_width - 2.0}        M5 {rp_req rp_write rp_addr[*] rp_wdata[*] rp_ack rp_rdata[*]}}
}

# ============================================================================
# Power grid
# ============================================================================

set pdn(pin_layer)     M9

# Transmit stage 1 packs its flops and wire drivers into the south band, where M2 rails fed from M5 straps
# 10.8 um apart dropped 2.15% of VDD; straps half as far apart cut the rails' share. Each strap reaches
# every rail by a stack of cuts whose M4 pads took about a third of the horizontal tracks in the strap's
# column, where the south channel overflowed. Those pads sit on the M3 and M4 tracks, so that each takes one,
# and two columns of cuts keep them as narrow as a strap of 0.12 um made them.
# The partitions' halos cut the M8 pair that would lie at the top of the south channel, so the rows there
# draw their current down the M5 straps from M8 straps 7 to 10 um below. At the workload's sustained
# activity, 0.12 um straps dropped 2.03% of VSS there (run M1); straps of 0.312 um carry it on a little
# more than a third of the resistance, and M5 is the channel's least used layer.
set pdn(strap_layer)   M5
set pdn(strap_width)   0.312
set pdn(strap_spacing) 0.072
set pdn(strap_pitch)   5.4
set pdn(rail_ongrid)   {M3 M4}
set pdn(rail_columns)  2
set pdn(mesh_width)    1.6
set pdn(m8_pitch)      10.8

# The top's drop analysis feeds each partition's current into every M6 pin at the middle of the pin, so
# the current runs along the pin to the nearest stack from M9 of its net: 10 um of a 0.288 um pin dropped
# 13.8 mV at the correlator (run M1). M9 pairs every 9.552 um, an eighth of the lanes' pitch of 76.416 um,
# stand alike over every lane: one pair on each lane's middle and one in each channel between partitions.
set pdn(m9_pitch)      9.552
set pdn(m9_offset)     5.945

# Four columns of cuts make a stack 0.27 um wide on M7, five tracks, against 1.6 um at full strap width.
# The pairs stand more than twice as densely as at 21.6 um, so four columns take about as many M7 tracks
# from the transmit bus over the partitions as eight did.
set pdn(stack_columns) 4

# Six rows of cuts keep the M6 pads of the stacks from M5 to M8 under 0.64 um.
set pdn(stack_rows)    6

# ============================================================================
# Placement
# ============================================================================

set place(density)   0.60
# 1.5 GHz grade: after setup repair, the cells of paths that still fail may swap to SLVT. Repair free to
# choose SLVT in any move took 45% of the lane's cells at placement and 47% after the tree (runs H3, H4).
# The top's placement repair aims 70 ps past zero (below), so only cells with more than that go back to LVT.
if {$grade eq "1500"} {
    set place(slvt) 1
    set place(slvt_recover) 80
    # Cells with 80 ps of slack or more take smaller drives, the transmit flops and inverters first (run L1).
    # Not on global routes, whose estimate of the channel wires misled it there (run L1).
    set place(size_recover) 80
}

# Routed channel wires carry about a third more capacitance than the placement estimate, which cost the
# sample fan-out to u_lane3 about 70 ps between placement and global route; setup repair aims that far past zero.
set place(setup_margin) 70

# Transmit stage 1 drives stage 2 across the partitions on M7.
set place(unbuffered_from) {u_transmit.stage*}

# Both transmit stages stand bit by bit under their pins: flop, port and edge.
set place(columns) {
    {u_transmit.stage*   txb_in  bottom}
    {u_transmit.txb_out* txb_out top}
}

# Spare cells: about 1% of the top's standard cells asked, but every cell of the channels needs a cluster
# within 30 um, which sets the count here (spares.tcl).
set spare(share)     1.0
set spare(radius)    30.0

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 19 run through the partitions, 20 to 22 hold the core flops and 23 the rp_clk flops.
set scan(partition_chains) {u_lane0 {0 1 2 3} u_lane1 {4 5 6 7} u_lane2 {8 9 10 11} u_lane3 {12 13 14 15} u_corr {16 17 18 19}}
set scan(chains)     {20 21 22}
set scan(port_chain) {23}
set scan(columns)    16
set scan(async_ports) {rst_n rp_rst_n}

# ============================================================================
# Clock tree
# ============================================================================

set cts(max_skew)    30
set cts(max_slew)    50
set cts(hold_margin) 8
# 1.5 GHz grade: after setup repair, the cells of paths that still fail may swap to SLVT.
if {$grade eq "1500"} {
    set cts(slvt) 1
    set cts(slvt_recover) 30
    set cts(size_recover) 40
    # Hold repair may use the kit's delay cells, several times a buffer's delay for its power (run L1).
    set cts(hold_cells)   {HB?xp67_ASAP7_75t_L HB?xp67_ASAP7_75t_R}
}

# ============================================================================
# Routing
# ============================================================================

set route(top_layer)     M7
set route(signal_layers) M2-M7
set route(clock_layers)  M4-M7
set route(adjustment)    0.25
# 1.5 GHz grade: after setup repair on global routes, the cells of paths that still fail may swap to SLVT.
if {$grade eq "1500"} {
    set route(slvt) 1
    set route(slvt_recover) 30
}

# The port budgets of the top bind on the transmit stage 1 inputs. Read at load, without wires, they counted
# from a register 20 ps ahead of the one that sign-off takes as the mean arrival (run W4), which padded hold
# on those inputs and showed 12 ps more setup than sign-off found.
set route(budgets_on_wires) 1
# With the same reference, sign-off's extraction read those paths 6.7 ps slower than the router's (run W4):
# the repair on extracted wires aims that far past zero, and closes a narrow miss at the end by shortening
# late nets and moving the clocks of late registers. A margin on the global routes made the route worse
# (run C7).
set route(setup_margin)        8
set route(close_narrow_misses) 1
# On global routes the sample fan-out to u_lane3 read 465 ps late before repair and 112 ps late after it,
# against 34 ps once routed; the repeaters added for that estimate made the chain 18 buffers long and no
# repair on the routed wires closed it. Setup is repaired there by sizing alone (run C7).
set route(setup_on_global_routes) size
# Transmit stage 1 reaches stage 2 over the partitions by held nets. Sign-off read their hold at FF 9.7 ps below
# the router (-3.9 against +5.8 ps, run C7), where the tree reaches stage 2 by a long wire: the routed repair
# keeps 18 ps in hand and may pad those nets at their loads.
set route(hold_margin)   18
set route(pad_held_nets) 1
