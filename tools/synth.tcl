lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# libraries at the slow corner, LVT first so that it sets the units and gives the flops
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 and the set/reset flops have no scan twin, and the flops and latches stay LVT. The scan flops
# come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
              DHL* DLL*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sbs -include rtl {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# an instantiated clock gate whose enable is constant would else be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/sbs_synth.v
