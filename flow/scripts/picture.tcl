set picture_db placed
if {[info exists ::env(PICTURE_DB)]} {
  set picture_db $::env(PICTURE_DB)
}
read_db $::env(BUILD_DIR)/$picture_db.odb
save_image -width 640 [file normalize $::env(BUILD_DIR)/$picture_db.png]
