source flow/views_database.tcl

# Every layer that holds a shape is obstructed over the block's extent, and the block's shapes stop short
# of its outline on some sides, so Metal1 to TopMetal1 are first obstructed over the whole die (in this
# session alone). The chip then crosses the block on TopMetal2 and reaches the supply pins on TopMetal1
# from there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $views/tetbury_ce.lef

write_verilog $views/tetbury_ce.v
write_verilog -include_pwr_gnd $views/tetbury_ce_pg.v
