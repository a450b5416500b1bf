# Liberty timing view of marten_corr for one corner, from the final database and its parasitics

set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master {fakeregfile_32x46 fakeram7_256x32 fakeram_256x64} {
    read_liberty $library_dir/$master.lib
}
read_db $stage_dir/6_final.odb
read_spef $stage_dir/6_final.spef

# Functional mode with built trees. The port drivers are left out, since write_timing_model would
# count the clock port's driver into every arc and the integrating level adds its own.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source [open $::env(SDC)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell .*$} $constraints "" constraints
set copy $stage_dir/views_$corner.sdc
set target [open $copy w]
puts -nonewline $target $constraints
close $target
read_sdc $copy

write_timing_model -library_name marten_corr_$corner -cell_name marten_corr $stage_dir/marten_corr_$corner.lib
