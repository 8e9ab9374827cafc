# ===========================================================================
# config.tcl  Settings of the top level, by stage
# ===========================================================================

set top ann_top

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Flavours by their cell name tag; the first gives flops, taps and fill
set cell_flavors {L SL}

# The slice abstract and timing views come from the slice level's build
set slice_view_dir build/ann_slice/views

set macro_lefs [list \
    $slice_view_dir/ann_slice.lef \
    views/ann_pll.lef]

foreach corner {ss tt ff} {
    set macro_libs($corner) [list \
        $slice_view_dir/ann_slice_$corner.lib \
        views/ann_pll_$corner.lib]
}

set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQNx1_*
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_flavors    {L}
set synth_effort     medium
set synth_blackboxes {ann_slice ann_pll}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The die follows from the slice outline, which is read from its abstract
proc lef_size {file macro} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "MACRO $macro" $text]
    if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "no SIZE for $macro in $file"
    }
    return [list $width $height]
}
lassign [lef_size $slice_view_dir/ann_slice.lef ann_slice] slice_width slice_height

set spine_width    60.0
set slice_channel  10.0
set pll_ring       5.0

# The M5 straps stop this far short of the ring's south side, so that the
# PLL's nets can climb to their pins on M5 tracks
set pll_crossing_gap 2.0

# A margin of four rows keeps the grid's straps clear of the edge pins. The
# slices sit on the common grid of the M4 and M6 tracks, so the channel is
# the largest multiple of that grid not over its limit.
set core_margin    1.08
set slice_grid     0.192
set lower_slice_y  [expr {ceil($core_margin / $slice_grid) * $slice_grid}]
set upper_slice_y  [expr {floor(($lower_slice_y + $slice_height + $slice_channel) / $slice_grid) * $slice_grid}]

# Core size in whole sites and rows
set core_width     [expr {ceil((2 * $slice_width + $spine_width) / 0.054) * 0.054}]
set core_height    [expr {ceil(($upper_slice_y + $slice_height - $core_margin) / 0.270) * 0.270}]
set core_utilization 0.0

set tap_distance   25
set macro_row_halo 0.54

# The AO22 cell of the core clock mux, fixed beside the PLL's clk_out pin
set core_clock_mux u_core_clk_mux.u_mux

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set south_pin_layers {M5 M7}
set north_pin_layers {M5 M7}
set pin_margin       2.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains       10
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_first_chain  40

# Clock of most spine flops, and the other clocks, whose flops open the
# last chain in this order
set scan_main_clock   core_clk
set scan_other_clocks {ref_clk pclk}

# Registers that stay off the chains, and synchronizer first stages that
# no chain may end on (instance name patterns)
set scan_exclude      {}
set scan_no_chain_end {*stage1*}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Micro-bumps on a 50 um pitch for each rail. The VSS array sits half a
# pitch north of the VDD array in the same columns, which pass 2.8 um from
# both slice columns' centres. The arrays are aligned to the PLL, which gets
# the two VSS sites just south and north of its centre; the VDD site over it
# is left out.
set bump_pitch      50.0
set bump_size       16.0

# M7 straps in VDD and VSS pairs, 0.4 um apart, about every 10 um. The
# pitch is set so that a pair straddles the centre line of every slice,
# because the drop analysis feeds each of a slice's M6 supply straps at
# its middle.
set mesh_pitch      10.0
set m7_width        0.544
set m7_pair_gap     0.4

# M8 and M9 straps of the mesh, twice as dense as M7. The slices draw about
# 0.5 W through them, and straps of 1.6 um every 10 um dropped 5.3% at the
# slices' centres. Straps over 1 um wide need 1 um between them.
set mesh_width       1.5
set upper_mesh_pitch 5.0

# PLL pair straps on M9 under its two pads, and the gap that the core mesh
# keeps from them and from the keep-out
set pll_strap_width    1.6
set pll_strap_pitch    2.6
set pll_mesh_clearance 2.0


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density 0.55
set port_buffer_cell BUFx2_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers  M4-M7

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Shift constraints, timed beside the functional ones from the tree on
set shift_sdc constraints/ann_top_shift.sdc

# Skew bounded at 5% of the period, which the port registers may stand off
# the mean arrival
set clock_wire_layer  M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew    35
set hold_margin       6
set route_hold_margin 12
set hold_delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustment 0.25

# Repair on extracted parasitics: the setup slack to aim for and the most
# rounds of repair and incremental routing
set route_setup_margin  8
set route_repair_rounds 2

# ---------------------------------------------------------------------------
# Fill and GDS
# ---------------------------------------------------------------------------

# Fill of every flavour, since each implant needs its own
set final_fill_cells {}
foreach flavor $cell_flavors {
    lappend final_fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
