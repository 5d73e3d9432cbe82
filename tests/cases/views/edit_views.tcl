# usage: tclsh tests/cases/views/edit_views.tcl GOOD_VIEWS BAD_VIEWS FINAL_DEF

lassign $argv good bad final_def
file delete -force $bad
file mkdir $bad

proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc spit {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# each edit must land, or the case would not be bad
proc edit {text pattern replacement what} {
    if {![regsub $pattern $text $replacement text]} {
        error "edit did not apply: $what"
    }
    return $text
}

proc group_start {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin"
    }
    return $start
}

foreach name {palila_rdm.v palila_rdm.gds palila_rdm_func.sdc palila_rdm_shift.sdc palila_rdm_slow.spef} {
    file link -symbolic $bad/$name [file normalize $good/$name]
}

# timing model: a setup requirement 0.1 ns short, a hold requirement 10 ps short, a hold arc gone and 0.2 pF
# on p0_clk; the early model is the same file, so its clock-to-output is the latest
set model [slurp $good/palila_rdm_slow.lib]
set pin [group_start $model hit_valid]
set setup [string first "timing_type : setup_rising;" $model $pin]
regexp -start $setup -indices {values\("([-0-9.]+)"\)} $model -> value
set model [string replace $model {*}$value [format %.5f [expr {[string range $model {*}$value] - 0.1}]]]

set pin [group_start $model out_credit]
set hold [string first "timing_type : hold_rising;" $model $pin]
regexp -start $hold -indices {values\("([-0-9.]+)"\)} $model -> value
set model [string replace $model {*}$value [format %.5f [expr {[string range $model {*}$value] - 0.010}]]]

set pin [group_start $model cfg_in]
set hold [string first "timing_type : hold_rising;" $model $pin]
set open [string last "      timing() \{" $model $hold]
set close [string first "\n      \}\n" $model $hold]
if {$open < $pin || $close < 0} {
    error "no hold group of cfg_in"
}
set model [string replace $model $open [expr {$close + 8}]]

set model [edit $model {(pin\("p0_clk"\) \{\n\s+direction : input;\n\s+clock : true;\n\s+capacitance : )([0-9.]+)} {\10.2000} "p0_clk capacitance"]
spit $bad/palila_rdm_slow.lib $model
spit $bad/palila_rdm_slow_min.lib [edit $model {library \(palila_rdm_slow\)} {library (palila_rdm_slow_min)} "library name"]

# abstract: a wider outline, a moved pin, a supply on Metal5, half of Metal4 open and a shape on TopMetal2
set lef [slurp $good/palila_rdm.lef]
set lef [edit $lef {SIZE ([0-9.]+) BY} {SIZE 2200 BY} "outline"]
set lef [edit $lef {(PIN hit_valid\n(?:[^\n]*\n){4}\s+RECT\s+)([0-9.]+)} {\1100.00} "hit_valid location"]
set lef [edit $lef {(PIN VDD\n(?:[^\n]*\n){3}\s+LAYER) TopMetal1} {\1 Metal5} "supply layer"]
set lef [edit $lef {(LAYER Metal4 ;\n\s+RECT\s+0 0 [0-9.]+ )([0-9.]+)} {\1600} "Metal4 cover"]
set lef [edit $lef {\n  END\nEND palila_rdm} "\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n  END\nEND palila_rdm" "TopMetal2 shape"]
spit $bad/palila_rdm.lef $lef

# abstracts with one fault each: a hole in the middle of the Metal3 blockage, and no statement of the chip's
# layers above the blockages
set lef [slurp $good/palila_rdm.lef]
if {![regexp {\n    LAYER Metal3 ;\n     RECT  0 0 ([0-9.]+) ([0-9.]+) ;\n} $lef whole width height]} {
    error "no whole Metal3 blockage in the abstract"
}
set left [expr {$width / 2 - 50}]
set right [expr {$width / 2 + 50}]
set bottom [expr {$height / 2 - 50}]
set top [expr {$height / 2 + 50}]
set ring "\n    LAYER Metal3 ;\n"
foreach box [list "0 0 $left $height" "$right 0 $width $height" "$left 0 $right $bottom" "$left $top $right $height"] {
    append ring "     RECT  $box ;\n"
}
foreach {folder text} [list hole [string map [list $whole $ring] $lef] \
    unstated [edit $lef {\n(?:[ \t]*#[^\n]*\n)+([ \t]*OBS\n)} "\n\\1" "statement"]] {
    file mkdir $bad/$folder
    spit $bad/$folder/palila_rdm.lef $text
    foreach file {south west links hit_bus output_bus} {
        file link -symbolic $bad/$folder/palila_rdm_pins_$file.txt [file normalize $good/palila_rdm_pins_$file.txt]
    }
}

# abstracts for the comparison with release 2.0's pins: hit_valid and hit_ready swapped in place, and none at all
set lef [slurp $good/palila_rdm.lef]
set places {}
foreach pin {hit_valid hit_ready} {
    if {![regexp "PIN $pin\n(?:\[^\n\]*\n){4}\\s+RECT\\s+(\[0-9.\]+) 0 (\[0-9.\]+) " $lef -> left right]} {
        error "no $pin rectangle in the abstract"
    }
    dict set places $pin [list $left $right]
}
set swapped $lef
foreach {pin other} {hit_valid hit_ready hit_ready hit_valid} {
    lassign [dict get $places $pin] left right
    lassign [dict get $places $other] new_left new_right
    set swapped [edit $swapped "(PIN $pin\n(?:\[^\n\]*\n){4}\\s+RECT\\s+)$left 0 $right " "\\1$new_left 0 $new_right " "$pin location"]
}
file mkdir $bad/moved_pin $bad/no_lef
spit $bad/moved_pin/palila_rdm.lef $swapped

# pin orders: two hit bus pins swapped, the west edge on the wrong layer, the south edge complete
foreach file {south links output_bus} {
    file copy $good/palila_rdm_pins_$file.txt $bad/
}
spit $bad/palila_rdm_pins_hit_bus.txt [edit [slurp $good/palila_rdm_pins_hit_bus.txt] {\nhit_valid\nhit_ready\n} "\nhit_ready\nhit_valid\n" "hit bus order"]
spit $bad/palila_rdm_pins_west.txt [edit [slurp $good/palila_rdm_pins_west.txt] {layer Metal3} {layer Metal2} "west layer"]

# the final die and pins alone, with out_data[0] and out_data[1] swapped
set def [slurp $final_def]
set header [string range $def 0 [expr {[string first "\nROW " $def] - 1}]]
set first [string first "\nPINS " $def]
set last [string first "\nEND PINS" $def]
if {$first < 0 || $last < 0} {
    error "no PINS section in $final_def"
}
set pins [string range $def $first [expr {$last + 9}]]
regexp {\n    - out_data\[0\] [^;]*\+ FIXED \( (\d+ \d+) \)} $pins -> zero
regexp {\n    - out_data\[1\] [^;]*\+ FIXED \( (\d+ \d+) \)} $pins -> one
set pins [edit $pins {(\n    - out_data\[0\] [^;]*\+ FIXED \( )\d+ \d+} "\\1$one" "out_data\[0\] location"]
set pins [edit $pins {(\n    - out_data\[1\] [^;]*\+ FIXED \( )\d+ \d+} "\\1$zero" "out_data\[1\] location"]
set nets {}
set supplies {}
foreach {match name special} [regexp -all -inline {\n    - (\S+) \+ NET \S+( \+ SPECIAL)?} $pins] {
    if {$special ne ""} {
        lappend supplies "    - $name ( PIN $name ) + USE [expr {$name eq "VSS" ? "GROUND" : "POWER"}] ;"
    } else {
        lappend nets "    - $name ( PIN $name ) ;"
    }
}
spit $bad/pins_only.def "$header$pins\nSPECIALNETS [llength $supplies] ;\n[join $supplies \n]\nEND SPECIALNETS\nNETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN\n"
