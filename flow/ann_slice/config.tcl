# ===========================================================================
# config.tcl  Settings of the slice level, by stage
# ===========================================================================

set top ann_slice

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Flavours by their cell name tag; the first gives flops, taps and fill
set cell_flavors {L SL}

set macro_lefs [list \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_64x256.lef]

# The SRAMs have one typical view, which serves every corner
foreach corner {ss tt ff} {
    set macro_libs($corner) [list \
        $platform/lib/NLDM/fakeram_256x128.lib \
        $platform/lib/NLDM/fakeram7_64x256.lib]
}

# The kit's bars on the thin and fractional drives, plus every flop without
# a scan twin and every latch. Scan and reset-synchronizer flops and clock
# gates come only from the RTL and the scan swap.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQNx1_*
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_flavors   {L}
set synth_effort    medium
set synth_blackboxes {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set core_utilization 0.62
set core_margin      1.08
set tap_distance     25
set macro_row_halo   1.08

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains       10
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out

# Registers that stay off the chains, and synchronizer first stages that
# no chain may end on (instance name patterns)
set scan_exclude      {}
set scan_no_chain_end {*stage1*}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6 over cells and SRAMs alike; the
# M6 straps are the slice's supply pins. Straps: layer, width, spacing,
# pitch and offset in um.
# The M5 straps stand at half the M6 pitch. Rows end 1 um short of every
# SRAM and at the core edge, and at 5.4 um a row end could lie 5 um from
# its nearest via stack, where clock and port buffers dropped 6.8 mV.
set grid_pin_layer  M6
set grid_followpins {M1 M2}
set grid_straps {
    {M5 0.120 0.072 2.70 0.300}
    {M6 0.288 0.096 5.40 0.513}
}
set grid_connects       {{M1 M2} {M2 M5} {M5 M6}}
set grid_macro_connects {{M4 M5}}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density 0.60
set signal_layers M2-M6
set clock_layers  M2-M6

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# A tree of strong buffers with its wires estimated on M5; skew bounded at
# 5% of the period, which the port registers may stand off the mean. Hold
# keeps 6 ps in hand for the flat timing of the top, on the extracted
# routes, and 12 ps on global routes, since detailed routing took 5 to 10
# ps of it.
set clock_root_nets   {clk}
set clock_wire_layer  M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew    35
set hold_margin       6
set route_hold_margin 12
set hold_delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set macro_clock_buffer BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustment 0.25

# Repair on extracted parasitics: the setup slack to aim for and the most
# rounds of repair and incremental routing
set route_setup_margin  8
set route_repair_rounds 2

# Fill of every flavour, since each implant needs its own
set fill_cells {}
foreach flavor $cell_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
