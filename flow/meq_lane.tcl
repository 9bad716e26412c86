# ----------------------------------------------------------------------------
# meq_lane.tcl    Lane partition settings by stage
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
# Placed area over synthesized area, measured in run C2 (67.3% placed from a 62% sizing)
set floorplan(growth)      1.086
set floorplan(rows)        518
set floorplan(macro_halo)  1.0
set floorplan(margin)      1.08
# 1.5 GHz grade: the base's outline (specification, Speed grades), not one sized from the grade's netlist
if {$grade eq "1500"} {
    set floorplan(die_width) 71.010
}

# Samples enter along the west part of the south edge, symbols leave north.
set pins(bands) {
    {bottom  2.0                {$die_width * 0.62} M5 {smp_data[*] smp_valid}}
    {bottom  {$die_width * 0.64} {$die_width - 2.0} M5 {clk rst_n scan_en scan_in[*] scan_out[*] pil_strobe pil_bit cfg_* tl_* rb_index[*] rb_data[*]}}
    {top     {$die_width * 0.10} {$die_width * 0.90} M5 {eq_data[*]}}
}

# ============================================================================
# Power grid
# ============================================================================

set pdn(pin_layer)   M6
set pdn(m5_pitch)    5.4
set pdn(m6_pitch)    5.4

# ============================================================================
# Placement
# ============================================================================

set place(density)   0.70
# 1.5 GHz grade: after setup repair, the cells of paths that still fail may swap to SLVT. Repair free to
# choose SLVT in any move took 45% of the lane's cells at placement and 47% after the tree (runs H3, H4).
if {$grade eq "1500"} {
    set place(slvt) 1
    set place(slvt_recover) 30
    # Placement and repair price the workload's power at par with area (run L4: -0.24 mW a lane).
    set place(area_per_power) 1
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
# 1.5 GHz grade: after setup repair, the cells of paths that still fail may swap to SLVT.
if {$grade eq "1500"} {
    set cts(slvt) 1
    set cts(slvt_recover) 30
    # Hold repair may use the kit's delay cells, several times a buffer's delay for its power (run L1).
    set cts(hold_cells)   {HB?xp67_ASAP7_75t_L HB?xp67_ASAP7_75t_R}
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
}
