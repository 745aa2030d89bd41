set build $::env(BUILD_DIR)
read_db $build/6_route.odb

# The keep-out's routing blockages would close M1 to M4 over it in the abstract, where the monitor's own
# wiring must pass, so they are taken out of this session before the abstract is written.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $build/views/$::env(VIEW_NAME).lef
