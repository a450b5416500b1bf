# Final views of marten_corr: database, DEF, netlist, abstract and the stream-out set-up

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_eco5.odb

# Verilog keeps nets and cells apart by name: each SRAM clock leaf's net was named after its buffer
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match clkbuf_sram_* $name]} {
        $net rename [string map {clkbuf_sram_ clknet_sram_} $name]
    }
}

# Database, DEF, netlist and abstract
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $stage_dir/marten_corr.lef

# KLayout technology with every LEF by absolute path, so that the DEF streams with its vias
set source [open $platform_dir/KLayout/asap7.lyt]
set technology [read $source]
close $source
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lef_files $platform_dir/lef/$master.lef
}
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>$lef</lef-files>"
}
regsub -all {<lef-files>[^<]*</lef-files>} $technology "" technology
regsub {</lefdef>} $technology "$lef_entries</lefdef>" technology
set target [open $stage_dir/klayout.lyt w]
puts -nonewline $target $technology
close $target
