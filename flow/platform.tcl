# Seven-metal ASAP7 platform, derived from the installed kit at build time

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/platform.tcl OUTPUT_FOLDER"
    exit 2
}
set out [file normalize [lindex $argv 0]]
set kit [file normalize [file join $::env(FLOW_HOME) platforms asap7]]
set top_metal M7
set kit_lef [file join $kit lef asap7_tech_1x_201209.lef]
set tech_lef [file join $out asap7_tech_7m.lef]

proc slurp {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

proc spill {path text} {
    file mkdir [file dirname $path]
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

proc names_any {text names} {
    foreach name $names {
        if {[regexp "\\m${name}\\M" $text]} {
            return $name
        }
    }
    return ""
}

proc report {what removed} {
    if {[llength $removed] == 0} {
        puts stderr "platform: nothing removed from $what, so the kit has changed"
        exit 1
    }
    puts "$what: removed [join $removed {, }]"
}

if {[file isdirectory $out] && [llength [glob -nocomplain -directory $out *]] > 0 && ![file exists [file join $out files.tcl]]} {
    puts stderr "platform: $out holds files that this script did not write"
    exit 1
}
file mkdir $out
foreach old [glob -nocomplain -directory $out *] {
    file delete -force $old
}

# Layers above the top metal
set lef_lines [split [slurp $kit_lef] "\n"]
set layer_order {}
foreach line $lef_lines {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        lappend layer_order $name
    }
}
set top_index [lsearch -exact $layer_order $top_metal]
if {$top_index < 0} {
    puts stderr "platform: $kit_lef has no layer $top_metal"
    exit 1
}
set removed_layers [lrange $layer_order [expr {$top_index + 1}] end]
report "layers above $top_metal" $removed_layers

# Technology LEF
# A top-level block ends at END with its name. A block is dropped when it is a
# removed layer or names one (vias and via rules to M8 and above).
set kept {}
set dropped {}
set block {}
set block_end ""
foreach line $lef_lines {
    if {$block_end eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] && ![string match {*;*} $line]} {
            set block [list $line]
            set block_end $name
            set block_kind $kind
            continue
        }
        if {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS|SPACING)\s*$} $line -> kind]} {
            set block [list $line]
            set block_end $kind
            set block_kind $kind
            set name $kind
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_end]\\s*$" $line]} {
        continue
    }
    set body [join [lrange $block 1 end-1] "\n"]
    set named [names_any $body $removed_layers]
    if {$block_kind eq "LAYER" && $block_end in $removed_layers} {
        lappend dropped "LAYER $block_end"
    } elseif {$named ne "" && $block_kind in {VIA VIARULE NONDEFAULTRULE}} {
        lappend dropped "$block_kind $block_end"
    } elseif {$named ne ""} {
        puts stderr "platform: $block_kind $block_end names $named inside a rule; cut it by hand"
        exit 1
    } else {
        lappend kept {*}$block
    }
    set block_end ""
}
if {$block_end ne ""} {
    puts stderr "platform: $kit_lef ends inside $block_kind $block_end"
    exit 1
}
report "technology LEF" $dropped
set header "# Seven-metal copy of [file tail $kit_lef], written by flow/platform.tcl.\n# Removed: [join $dropped {, }]\n"
spill $tech_lef "$header[join $kept "\n"]"

# Routing tracks
set kept {}
set dropped {}
foreach line [split [slurp [file join $kit openRoad make_tracks.tcl]] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        lappend dropped $layer
        continue
    }
    lappend kept $line
}
report "make_tracks.tcl" $dropped
spill [file join $out make_tracks.tcl] [join $kept "\n"]

# Layer and wire RC
set kept {}
set dropped {}
foreach line [split [slurp [file join $kit setRC.tcl]] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} {
        lappend dropped $layer
        continue
    }
    lappend kept $line
}
report "setRC.tcl" $dropped
spill [file join $out setRC.tcl] [join $kept "\n"]

# Extraction rules
# OpenRCX reads the tables by position: with LayerCount N, metal m has RESOVER
# and OVER tables, UNDER and DIAGUNDER tables for each metal m+1..N when m < N,
# and OVERUNDER tables for each pair below and above when 1 < m < N. The cut
# file keeps exactly those tables for N = 7. The tables of M1..M7 hold no
# contribution from M8 and above unless an UNDER neighbour is named, so wires
# on M1..M7 extract exactly as with the full file.
set metal_count [expr {[lsearch -exact [lsearch -all -inline -regexp $layer_order {^M\d+$}] $top_metal] + 1}]
set kept {}
set dropped_tables 0
set keep_section 1
set keep_table 1
set header_done 0
foreach line [split [slurp [file join $kit rcx_patterns.rules]] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "LayerCount"} {
        set rules_count [lindex $words 1]
        lappend kept "LayerCount $metal_count"
        continue
    }
    if {[lindex $words 0] eq "Metal"} {
        set metal [lindex $words 1]
        set kind [lindex $words 2]
        if {[llength $words] == 3} {
            switch -- $kind {
                RESOVER - OVER { set keep_section [expr {$metal <= $metal_count}] }
                UNDER - DIAGUNDER { set keep_section [expr {$metal < $metal_count}] }
                OVERUNDER { set keep_section [expr {$metal > 1 && $metal < $metal_count}] }
                default {
                    puts stderr "platform: unknown extraction table $line"
                    exit 1
                }
            }
            set keep_table $keep_section
        } else {
            set neighbour [lindex $words end]
            set keep_table [expr {$keep_section && $neighbour <= $metal_count}]
            if {!$keep_table} {
                incr dropped_tables
            }
        }
    }
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq "DensityModel"} {
        set keep_section 1
        set keep_table 1
    }
    if {$keep_section && $keep_table} {
        lappend kept $line
    }
}
report "rcx_patterns.rules" [list "LayerCount $rules_count to $metal_count" "$dropped_tables tables of metals above $top_metal or naming them"]
spill [file join $out rcx_patterns.rules] [join $kept "\n"]

# KLayout technology and GDS layer map
set lyt [slurp [file join $kit KLayout asap7.lyt]]
if {![regexp {<layer-map>layer_map\(([^<]*)\)</layer-map>\s*<dbu>} $lyt -> map_text]} {
    puts stderr "platform: asap7.lyt has no LEF/DEF layer map"
    exit 1
}
set kept {}
set dropped {}
set removed_numbers {}
foreach entry [regexp -all -inline {'[^']*'} $map_text] {
    regexp {'(\S+)\s*:\s*(\d+)/(\d+)'} $entry -> name number datatype
    set layer [lindex [split $name .] 0]
    if {$layer in $removed_layers} {
        lappend dropped $name
        lappend removed_numbers $number
        continue
    }
    lappend kept $entry
}
set removed_numbers [lsort -unique -integer $removed_numbers]
report "GDS layer map" $dropped
set lyt [string map [list $map_text [join $kept ";"]] $lyt]
set dropped {}
set lines {}
foreach line [split $lyt "\n"] {
    if {[regexp {<connection>(.*)</connection>} $line -> chain] && [names_any [split $chain ,] $removed_layers] ne ""} {
        lappend dropped "connection $chain"
        continue
    }
    if {[regexp {<symbols>(\S+)=} $line -> symbol] && $symbol in $removed_layers} {
        lappend dropped "symbol $symbol"
        continue
    }
    lappend lines $line
}
report "asap7.lyt connectivity" $dropped
set lyt [join $lines "\n"]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file join $out KLayout]</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$tech_lef</lef-files>" lyt
spill [file join $out KLayout asap7.lyt] $lyt

set lyp [slurp [file join $kit KLayout asap7.lyp]]
set dropped {}
set pieces [regexp -all -inline -indices {\n <properties>.*?\n </properties>} $lyp]
foreach piece [lreverse $pieces] {
    set text [string range $lyp {*}$piece]
    if {[regexp {<source>(\d+)/(\d+)@} $text -> number datatype] && $number in $removed_numbers} {
        lappend dropped $number/$datatype
        set lyp [string replace $lyp {*}$piece ""]
    }
}
report "asap7.lyp" [lreverse $dropped]
spill [file join $out KLayout asap7.lyp] $lyp

# Kit files used in place
set config [slurp [file join $kit config.mk]]
regsub -all {\\\n} $config " " config
proc template {config name} {
    if {![regexp -line "^export\\s+${name}\\s+=(.*)$" $config -> value]} {
        puts stderr "platform: config.mk has no $name"
        exit 1
    }
    return [regexp -all -inline {\S+\.lib(?:\.gz)?} $value]
}
set vt_list {R L SL}
set files "# Written by flow/platform.tcl. Paths into the kit are used in place.\n"
append files "set platform_dir $out\n"
append files "set kit_dir $kit\n"
append files "set tech_lef $tech_lef\n"
append files "set tracks_tcl [file join $out make_tracks.tcl]\n"
append files "set rc_tcl [file join $out setRC.tcl]\n"
append files "set rcx_rules [file join $out rcx_patterns.rules]\n"
append files "set klayout_lyt [file join $out KLayout asap7.lyt]\n"
append files "set klayout_lyp [file join $out KLayout asap7.lyp]\n"
append files "set drc_deck [file join $kit drc asap7.lydrc]\n"
append files "set site asap7sc7p5t\n"
foreach vt $vt_list {
    append files "set cell_lef($vt) [file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef]\n"
    append files "set cell_gds($vt) [file join $kit gds asap7sc7p5t_28_${vt}_220121a.gds]\n"
    foreach {corner variable} {slow WC_NLDM_LIB_FILES_T typical TC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T} {
        set libs {}
        foreach entry [template $config $variable] {
            set path [string map [list {$(LIB_DIR)} [file join $kit lib NLDM] PLACEHOLDER ${vt}] $entry]
            if {![file exists $path]} {
                puts stderr "platform: $path is missing"
                exit 1
            }
            lappend libs $path
        }
        append files "set lib($corner,$vt) [list $libs]\n"
    }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    append files "set macro_lef($macro) [file join $kit lef $macro.lef]\n"
}
spill [file join $out files.tcl] $files

puts "platform: seven-metal ASAP7 written to $out"
