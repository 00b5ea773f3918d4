# ---------------------------------------------------------------------------
# turn_macro.tcl
# Bad input for check_floorplan: u_ctx_key upright
# ---------------------------------------------------------------------------

set build $::env(FLOW_BUILD)/$::env(FLOW_LEVEL)
read_db $build/place.odb

set macro [[ord::get_db_block] findInst u_ctx_key.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

write_db $::env(BAD_DB)
