# DATABASE
# The spliced layout as the database that release 1.3's final stage starts from.
set_thread_count $::env(PNR_THREADS)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/eco.def
write_db $::env(BUILD_DIR)/eco.odb
