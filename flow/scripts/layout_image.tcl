# ===========================================================================
# layout_image.tcl : DEF of a database for the layout picture
# ===========================================================================

read_db $::env(EQ_DB)
write_def $::env(EQ_DEF)
