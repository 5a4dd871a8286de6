# ------------------------------------------------------------------------
# final_prepare.tcl : keep the notch obstructions in the final report
# ------------------------------------------------------------------------

# The stock final report deletes every routing obstruction before it writes
# the DEF. OpenDB reserves the obstructions that cut the L out of its box,
# refuses to delete them (ODB-1111) and stops the stage. Only obstructions
# that the flow made are deleted here.
if {[info commands odb::dbObstruction_destroy_any] eq ""} {
    rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
    proc odb::dbObstruction_destroy {obstruction} {
        if {![$obstruction isSystemReserved]} {
            odb::dbObstruction_destroy_any $obstruction
        }
    }
}
