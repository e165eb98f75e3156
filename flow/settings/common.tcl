# ===========================================================================
# common.tcl - kit, libraries and plan figures shared by both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set vt_flavours     {R L SL}
set cell_lefs       {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs      [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef]

set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054
set tap_cell        TAPCELL_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_mux_cell   OR2x2_ASAP7_75t_R
set tracks_script   $platform_dir/openRoad/make_tracks.tcl
set rc_script       $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Libraries by corner
# ---------------------------------------------------------------------------
# The fakeram views are typical only, so every corner reads the same file.
array set corner_code  {slow SS typical TT fast FF}
array set corner_libs  {}
foreach corner {slow typical fast} {
    set code $corner_code($corner)
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
    set corner_libs($corner) $files
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL*}

# SLVT is held to a quarter of the cells, and synthesis spends most of that,
# so the placement stages pick new cells from RVT and LVT alone.
set repair_flavours {R L}
set slvt_limit      25.0

# ---------------------------------------------------------------------------
# Plan figures shared by the partition and the top (um)
# ---------------------------------------------------------------------------
set placement_grid        0.432
set top_channel           9.936
set top_south_strip       41.04
set top_north_strip       25.92
set top_west_column       40.0
set top_core_margin       2.16
set partition_core_margin 2.16

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Extra M5 pairs at row segment ends, off unless a level asks for them
set pdn_row_end_straps    0
set pdn_row_end_reach     1.08

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set ocv_derate            0.05
set typical_only_derate   0.10
set typical_only_cells    {fakeram_*}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, and M5, at 19 ohm/um, is the nearer estimate.
set cts_wire_layer        M5
set cts_buffers           {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_max_skew          30.0
set cts_ndr               root_only
set cts_setup_margin      10.0
set hold_buffer_percent   20
set hold_repair_misses_only 0
set eco_hold_misses_only   0

# The double-clock gates (ICGx4DC and up) ask 75 to 95 ps of enable setup at
# the slow corner, against 45 for ICGx1 to ICGx3, and their enables come
# from ports and register banks that arrive late already. Sizing keeps to
# the small gates, and the tree drives their loads.
set late_dont_use_cells   {ICGx*DC_ASAP7_75t_*}

# Area is cheap next to the period here: 1% of period may cost 10% of area.
set repair_area_per_period 10
set macro_clock_pattern   fakeram_*
set macro_clock_pin       clk
set macro_buffer_offset   3.0
set macro_clock_leaf      nearest

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set grt_adjustment        0.25
set grt_setup_margin      5.0
set grt_overflow_limit    0

# ---------------------------------------------------------------------------
# Detailed route, ECO and final
# ---------------------------------------------------------------------------
set drt_time_limit        3600

# The ECO stage repairs a routed level only where its extracted slack lies
# below these margins.
set eco_setup_margin      0.0
set eco_hold_margin       0.0
set rc_rules              $platform_dir/rcx_patterns.rules
set fill_cells            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
