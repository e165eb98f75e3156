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
# Timing repair
# ---------------------------------------------------------------------------
set ocv_derate            0.05
set typical_only_derate   0.10
set typical_only_cells    {fakeram_*}
