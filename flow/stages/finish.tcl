# Final database, DEF, netlist and GDS of the routed block

read_db $::env(FLOW_DB)/12_vt_eco.odb
set block [ord::get_db_block]
set design [$block getName]
set final $::env(FLOW_DB)/final

write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# GDS, streamed as the flow's gds target does it: KLayout reads the DEF with a technology whose LEF paths count
# from the DEF's folder, replaces each cell by its layout and keeps the cells as instances. The register files
# have no layout, so their cells stay empty.
set platform $::env(FLOW_HOME)/platforms/asap7
set gds_build $::env(FLOW_BUILD)/gds
file mkdir $gds_build
file copy -force $platform/lef/asap7_tech_1x_201209.lef $gds_build/klayout_tech.lef
set lefs [list $gds_build/klayout_tech.lef]
set layouts {}
foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $platform/lef/fakeregfile_128x64.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $gds_build/klayout.lyt --lef-files {*}$lefs --reference-dir [file dirname $final.def] >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$final.def -rd in_files=[join $layouts] -rd seal_file= \
    -rd out_file=$final.gds -rd tech_file=$gds_build/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: [file size $final.gds] bytes of GDS"
