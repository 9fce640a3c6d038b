read_db $::env(IN_DIR)/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/pqd_slice.lef
