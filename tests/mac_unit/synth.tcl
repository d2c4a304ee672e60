# ----------------------------------------------------------------------------
# synth.tcl : trial synthesis of mac_unit for ASAP7
# ----------------------------------------------------------------------------

set digit    $::env(MAC_DIGIT)
set lib_dir  $::env(LIB_DIR)
set out_dir  $::env(OUT_DIR)
set root     $::env(ROOT)
set vt_list  $::env(VT_LIST)

# ============================================================================
# Read
# ============================================================================
yosys read_slang -G MAC_DIGIT=$digit --top mac_unit \
  $root/rtl/ite_pkg.sv $root/rtl/gf_multiply.sv $root/rtl/mac_unit.sv
yosys hierarchy -top mac_unit

# ============================================================================
# Generic synthesis
# ============================================================================
yosys synth -top mac_unit -flatten

# ============================================================================
# Mapping
# ============================================================================
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFASRHQNx1*

set abc_libs ""
foreach vt $vt_list {
  foreach group {SIMPLE AO OA INVBUF} {
    append abc_libs " -liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]"
  }
}
yosys abc -D 1176 -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use TIE*
yosys opt_clean -purge
yosys hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# ============================================================================
# Reports
# ============================================================================
yosys tee -o $out_dir/stat.rpt stat {*}$abc_libs -liberty $seq_lib
yosys write_verilog -noattr -noexpr $out_dir/mac_unit.v
