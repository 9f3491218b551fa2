# One corner a session, because with both loaded OpenROAD's fast model can
# take the slow corner's clock-to-output delays and hide hold misses at the top.
foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_db $::env(VIEWS_ODB)

# A SPEF net that the layout lacks is only a warning to the timer, and
# stops the view here: the parasitics belong to another layout.
proc read_parasitics {path} {
    utl::teeStringBegin
    read_spef $path
    foreach line [split [utl::teeStringEnd] "\n"] {
        if {[string match *WARNING* $line]} {
            error "[file tail $path]: $line"
        }
    }
}
read_parasitics $::env(VIEWS_SPEF)

# CONSTRAINTS
# The functional SDC without its driving cells, which the model would count
# into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The output load of the SDC is set after the parasitics, and is timed only
# once they are read again.
read_parasitics $::env(VIEWS_SPEF)
report_worst_slack -max
report_worst_slack -min

# MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name singida_dc $::env(VIEWS_LIB)
