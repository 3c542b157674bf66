# GDS of a level from its final DEF, run as tclsh flow/stream.tcl

source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)

# The technology file names the LEFs by absolute path, so the DEF's vias are
# found wherever the stream runs from.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $klayout_tech \
  --output $build/klayout.lyt --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$block_lefs \
  --reference-dir [file normalize $build] >@ stdout 2>@ stderr

# The SRAMs have no layout in the platform and stay empty cells. A block's
# GDS is read before the kit's cells, and a cell already drawn is not drawn
# again (flow/merge_gds.py), so the block stays as its own GDS draws it.
exec klayout -zz -rd design_name=$top_module -rd in_def=$build/6_final.def \
  -rd block_files=[join $block_gds] -rd cell_files=[join $cell_gds] -rd allow_empty=fakeram.* \
  -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -r flow/merge_gds.py >@ stdout 2>@ stderr
