# ==============================================================================
#  grade_cts_pre.tcl -- SLVT masters, then manaus_sf's steps before the tree
# ==============================================================================
# The database carries the masters of the threshold voltages that placement
# used. The SLVT masters are read here, so that the repairs from the tree on
# can swap a cell to its SLVT version.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {[llength [get_lib_cells */INVx1_ASAP7_75t_SL]] == 0} {
    utl::error FLW 983 "grade_cts_pre: no SLVT Liberty loaded (LATE_VT must name SLVT)"
}

source [file join [file dirname [info script]] cts_pre.tcl]
