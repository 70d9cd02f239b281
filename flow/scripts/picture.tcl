# Layout picture of a database: PICTURE_ODB, PICTURE_FILE, PICTURE_RESOLUTION (um a pixel)
read_db $::env(PICTURE_ODB)
gui::show "source [file dirname [info script]]/picture_view.tcl" false
