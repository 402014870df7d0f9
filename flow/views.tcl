# Hand-off views of mpu from the final layout, one kind a session (VIEW)

source flow/settings.tcl
set view $::env(VIEW)
set views_dir $results_dir/views
file mkdir $views_dir

# A timing model gets its own corner's libraries alone. With several loaded,
# the fast model takes the slow clock-to-output times.
if {$view in {slow typical fast}} {
    read_libraries $view
} else {
    read_libraries
}
read_db $results_dir/6_final.odb
source $rc_tcl

# Constraints that a release adds to the shared ones, one file a mode (EXTRA_SDC)
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]

switch -- $view {
    abstract {
        # Each occupied layer comes out blocked over the whole die, notch and
        # all. flow/abstract_lef.py redraws that over the L with pin slots.
        write_abstract_lef -bloat_occupied_layers $results_dir/views_abstract_box.lef
        write_verilog -remove_cells $filler_cells $views_dir/$design.v
    }
    func - shift {
        read_spef $views_dir/$design.spef
        set ::clock_tree_built 1
        read_sdc constraints/${design}_$view.sdc
        foreach sdc [lsearch -all -inline $extra_sdc *_$view.sdc] {
            read_sdc $sdc
        }
        write_sdc $views_dir/${design}_$view.sdc
    }
    slow - typical - fast {
        # Constraints without the port drivers
        # The model would count the clock port's driving cell into every arc,
        # which makes hold at the next level look better than it is.
        set stream [open constraints/${design}_func.sdc]
        set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*set_driving_cell\s}]
        close $stream
        foreach sdc [lsearch -all -inline $extra_sdc *_func.sdc] {
            set stream [open $sdc]
            lappend lines {*}[split [read $stream] "\n"]
            close $stream
        }
        set model_sdc $views_dir/${design}_func_model.sdc
        set stream [open $model_sdc w]
        puts $stream [join $lines "\n"]
        close $stream

        read_spef $views_dir/$design.spef
        set ::clock_tree_built 1
        read_sdc $model_sdc

        # No SRAM on a clocked output path
        # The writer leaves the derates out of the clock-to-output arcs, and
        # flow/model_derate.py puts the design-wide factor back into them. An
        # SRAM on such a path would need its own, twice as large.
        set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
        set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
        if {![llength $sram_outputs]} {
            error "views: no SRAM outputs found"
        }
        if {[llength [find_timing_paths -through $sram_outputs -to [all_outputs] -unconstrained]]} {
            error "views: a path from an SRAM reaches an output, so its arcs cannot take the design-wide derate"
        }

        # The model as written, before flow/model_derate.py
        set model $results_dir/views_${view}_model.lib
        write_timing_model -library_name ${design}_$view -cell_name $design $model

        # SRAM caveat in the library header
        # The SRAMs have a typical view only, so the model says itself that its
        # arcs through them are an estimate.
        set stream [open $model]
        set text [read $stream]
        close $stream
        set caveat "Arcs through the SRAMs come from their typical-only views, so they are an estimate at the $view corner."
        if {![regsub {\n(\s*)comment : "";\n} $text "\n\\1comment : \"$caveat\";\n" text]} {
            error "views: no empty comment attribute in the header of $model"
        }
        set stream [open $model w]
        puts -nonewline $stream $text
        close $stream
    }
    default {
        error "views: VIEW is abstract, func, shift, slow, typical or fast, not '$view'"
    }
}
