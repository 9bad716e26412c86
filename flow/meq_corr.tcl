# ----------------------------------------------------------------------------
# meq_corr.tcl    Correlator partition settings by stage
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

set floorplan(kind)        partition
set floorplan(utilization) 62
set floorplan(tolerance)   4
# Placed area over synthesized area, measured in run C3 (6,272 um2 routed from 5,686 synthesized)
set floorplan(growth)      1.103
set floorplan(rows)        518
set floorplan(macro_halo)  1.0
set floorplan(margin)      1.08
# The outline stays that of release 1.1, around which the top's floorplan and pins are laid out, at both grades
# (specification, Speed grades). Synthesis reads the memories' scaled timing since release 1.5 and gives a
# larger netlist, which would otherwise size a wider die (run N1).
set floorplan(die_width) 102.870

# The tap bus leaves from the east half of the south edge towards the lanes.
set pins(bands) {
    {bottom  2.0                {$die_width * 0.50} M5 {smp_data[*] smp_valid smp_frame}}
    {bottom  {$die_width * 0.52} {$die_width * 0.66} M5 {clk rst_n scan_en scan_in[*] scan_out[*] cfg_* sq_* trn_*}}
    {bottom  {$die_width * 0.68} {$die_width - 2.0} M5 {tl_valid tl_commit tl_index[*] tl_data[*]}}
}

# Capture memories stand in a column on the west side and the sequence memory on the north side, each with its
# pins turned towards the logic. The keep-out in front of the pins leaves room for hold buffers. The sequence
# memory stands upright in the north-east corner: turned a quarter, its M4 pins lie in a row along M4's own
# direction, and the detailed router finds no way into them.
set macros(column_master) fakeram_256x64
set macros(column_orient) MY
set macros(north_master)  fakeram7_256x32
set macros(north_orient)  R0
set macros(spacing)       2.16
set macros(pin_keepout)   6.0

# ============================================================================
# Power grid
# ============================================================================

set pdn(pin_layer)   M6
set pdn(m5_pitch)    5.4
set pdn(m6_pitch)    5.4

# ============================================================================
# Placement
# ============================================================================

# At 0.70 the densest logic took four M5 columns past the reserve at global route; the mean use is 62%.
set place(density)   0.65
# 1.5 GHz grade: after setup repair, the cells of paths that still fail may swap to SLVT. Repair free to
# choose SLVT in any move took 45% of the lane's cells at placement and 47% after the tree (runs H3, H4).
if {$grade eq "1500"} {
    set place(slvt) 1
    set place(slvt_recover) 30
    # Placement and repair price the workload's power at par with area (run L4), and cells with 50 ps of
    # slack or more take smaller drives (setup.tcl, recover_size).
    set place(area_per_power) 1
    set place(size_recover) 50
}

# Spare cells: about 0.5% of the partition's standard cells (spares.tcl)
set spare(share)     0.5
set spare(radius)    25.0

# ============================================================================
# Scan
# ============================================================================

set scan(chains)     {0 1 2 3}
set scan(columns)    8

# ============================================================================
# Clock tree
# ============================================================================

set cts(max_skew)    30
set cts(max_slew)    50
set cts(hold_margin) 8
# Hold repair may use the kit's delay cells, several times a buffer's delay for its power and area (run L1).
# The memory inputs' longer hold check called for about 2,500 buffers at the base grade otherwise (run N1).
set cts(hold_cells)   {HB?xp67_ASAP7_75t_L HB?xp67_ASAP7_75t_R}
# 1.5 GHz grade: after setup repair, the cells of paths that still fail may swap to SLVT.
if {$grade eq "1500"} {
    set cts(slvt) 1
    set cts(slvt_recover) 30
    set cts(size_recover) 40
}

# ============================================================================
# Routing
# ============================================================================

set route(top_layer)     M6
set route(signal_layers) M2-M6
set route(clock_layers)  M4-M6
set route(adjustment)    0.25
# 1.5 GHz grade: after setup repair on global routes, the cells of paths that still fail may swap to SLVT.
if {$grade eq "1500"} {
    set route(slvt) 1
    set route(slvt_recover) 30
    set route(size_recover) 30
}
