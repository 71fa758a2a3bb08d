set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR $PLATFORM_DIR/lib/NLDM

# views
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF {}
foreach flavor {L R SL} {
  lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# cell timing by corner, every threshold voltage
set CORNER_LIB_FILES {}
foreach {corner tag} {slow SS typical TT fast FF} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $LIB_DIR/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $LIB_DIR/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict set CORNER_LIB_FILES $corner $files
}
set LIB_FILES [dict get $CORNER_LIB_FILES slow]

# the SRAM has a typical view only
set SRAM_LEF $PLATFORM_DIR/lef/fakeregfile_128x64.lef
set SRAM_LIB $LIB_DIR/fakeregfile_128x64.lib
set SRAM_CELL fakeregfile_128x64

# rows and cells
set PORT_BUFFER_CELL BUFx4_ASAP7_75t_R
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set IO_PLACER_H M4
set IO_PLACER_V M5

# fill and layout
# A gap takes fillers of the threshold voltage around it, so those of all three are listed.
set KLAYOUT_TECH $PLATFORM_DIR/KLayout/asap7.lyt
set FILL_CELLS {}
set CELL_GDS_FILES {}
foreach flavor {L R SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  lappend CELL_GDS_FILES $PLATFORM_DIR/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# spare cells
# A cluster holds two-input NAND and NOR, inverters, AOI21 and OAI21, a two-input mux, XOR, a
# buffer, a high tie and a scan flop without reset. The library has no mux cell, so AO22 with
# the select and its inverse stands in for one. A low tie in each of the cluster's two rows
# holds the inputs of that row.
set CELL_SUFFIX _ASAP7_75t_R
set SPARE_MIX {NAND2x1 4 NOR2x1 4 INVx1 2 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x1 2 BUFx2 1 TIEHIx1 1 SDFHx1 1}
set SPARE_TIE TIELOx1
set SPARE_SEARCH 10.0
