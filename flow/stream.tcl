# GDS of a level from its final DEF, run as tclsh flow/stream.tcl

source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)

# The technology file names the LEFs by absolute path, so the DEF's vias are
# found wherever the stream runs from.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $klayout_tech \
  --output $build/klayout.lyt --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$block_lefs \
  --reference-dir [file normalize $build] >@ stdout 2>@ stderr

# The SRAMs have no layout in the platform and stay empty cells
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$build/6_final.def \
  -rd in_files=[join [concat $cell_gds $block_gds]] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
