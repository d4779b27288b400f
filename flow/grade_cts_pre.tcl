# ==============================================================================
#  grade_cts_pre.tcl -- SLVT views, then manaus_sf's steps before the tree
# ==============================================================================
# The repairs from the tree on may swap a cell to its SLVT version. Its
# masters joined the database after global placement (grade_spares.tcl),
# because loading a database marks every Liberty cell without a master as
# dont_use.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    utl::error FLW 983 "grade_cts_pre: the database has no SLVT masters"
}
if {[llength [get_lib_cells */INVx1_ASAP7_75t_SL]] == 0} {
    utl::error FLW 984 "grade_cts_pre: no SLVT Liberty loaded (LATE_VT must name SLVT)"
}

source [file join [file dirname [info script]] cts_pre.tcl]
