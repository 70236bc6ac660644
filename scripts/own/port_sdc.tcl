# ============================================================================
# port_sdc.tcl : the partition's own constraints inside each flat copy
# ============================================================================

namespace eval port_sdc {
  variable self [file normalize [info script]]
  variable helper /opt/signoff/sdc.tcl
  variable records {}
  variable clocks {}
  variable ports {}
  variable sample ""
  variable issued {}
  variable cache {}

  # Commands with a translation. Every other command in the partition's SDC
  # stops the session.
  variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
  variable design_wide {set_clock_uncertainty set_propagated_clock}
  variable boundary {set_input_delay set_output_delay set_driving_cell set_load set_input_transition}
  variable commands [concat create_clock set_case_analysis set_disable_timing set_timing_derate \
    set_clock_groups $exceptions $design_wide $boundary]
  variable queries {get_ports get_clocks get_pins get_cells get_nets get_lib_cells
    all_inputs all_outputs all_clocks at_mean_arrival}
}

# ============================================================================
# Reading
# ============================================================================

# The SDC runs in a child interpreter whose SDC commands only record
# themselves, so that its own loops and conditions decide what is set.
proc port_sdc::load {file copy} {
  variable records {}
  variable clocks {}
  variable ports {}
  variable sample $copy
  variable commands
  variable queries

  foreach pin [get_pins $copy/*] {
    dict set ports [local $copy [get_full_name $pin]] [get_property $pin direction]
  }
  if {![dict size $ports]} {
    error "$copy has no pins"
  }

  set child [interp create]
  $child eval [list set ::clock_tree_built $::env(OWN_PROPAGATED)]
  $child eval [list set ::port_sdc_self $port_sdc::self]

  # The frames of this script show through to the child, so they are passed over
  $child eval {
    proc ::port_sdc_where {} {
      for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] ne $::port_sdc_self} {
          return [list [dict get $frame file] [dict get $frame line]]
        }
      }
      return {{} 0}
    }
    proc ::unknown {args} {
      ::port_sdc_unknown [lindex $args 0] [::port_sdc_where]
    }
    rename ::source ::port_sdc_source
  }
  interp alias $child ::port_sdc_record {} ::port_sdc::record
  interp alias $child ::port_sdc_query {} ::port_sdc::query
  interp alias $child ::port_sdc_unknown {} ::port_sdc::untranslated
  interp alias $child ::source {} ::port_sdc::source $child
  foreach command $commands {
    $child eval [list proc ::$command args "::port_sdc_record $command \$args \[::port_sdc_where\]"]
  }
  foreach query $queries {
    $child eval [list proc ::$query args "::port_sdc_query $query \$args \[::port_sdc_where\]"]
  }

  set status [catch {$child eval [list ::port_sdc_source $file]} message]
  interp delete $child
  if {$status} {
    error $message
  }
  if {![llength $records]} {
    error "partition SDC $file sets nothing"
  }
  return [llength $records]
}

proc port_sdc::where {location} {
  lassign $location file line
  set root [pwd]/
  if {[string first $root $file] == 0} {
    set file [string range $file [string length $root] end]
  }
  return "$file line $line"
}

proc port_sdc::untranslated {command location} {
  error "[where $location]: $command has no translation for flat timing"
}

# The sign-off helper only gives port budgets their reference register,
# and the flat netlist replaces those budgets. Its at_mean_arrival is a
# stub that names the clock alone.
proc port_sdc::source {child path} {
  variable helper
  variable records
  if {[file normalize $path] eq $helper} {
    lappend records [dict create command source words [list $path] \
      location [$child eval ::port_sdc_where] disposition helper]
    return
  }
  $child eval [list ::port_sdc_source $path]
}

proc port_sdc::local {copy name} {
  return [string range $name [string length $copy/] end]
}

# Only * and ? are wildcards, as in OpenSTA: brackets are bus bits
proc port_sdc::glob {pattern} {
  return [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
}

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# Objects come back as words kind:name, with names in the partition's
# own terms. Each copy maps them when the constraints are applied.
proc port_sdc::query {query words location} {
  variable ports
  variable clocks
  variable sample

  set flags {}
  set patterns {}
  foreach word $words {
    if {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  set known [dict get {get_ports {-quiet} get_clocks {-quiet} get_pins {-quiet} get_cells {-quiet}
    get_nets {-quiet} get_lib_cells {-quiet} all_inputs {-no_clocks} all_outputs {} all_clocks {}
    at_mean_arrival {}} $query]
  foreach flag $flags {
    if {$flag ni $known} {
      error "[where $location]: $query $flag has no translation"
    }
  }

  set found {}
  switch $query {
    get_ports {
      foreach pattern $patterns {
        set hits [lsearch -all -inline -glob [dict keys $ports] [glob $pattern]]
        if {![llength $hits]} {
          error "[where $location]: get_ports $pattern matches no pin of $sample"
        }
        foreach name $hits {
          lappend found port:$name
        }
      }
    }
    all_inputs - all_outputs {
      set direction [expr {$query eq "all_inputs" ? "input" : "output"}]
      set sources [lmap clock [dict values $clocks] {dict get $clock port}]
      dict for {name dir} $ports {
        if {$dir eq $direction && !("-no_clocks" in $flags && $name in $sources)} {
          lappend found port:$name
        }
      }
    }
    get_clocks - all_clocks {
      if {$query eq "all_clocks"} {
        set patterns *
      }
      foreach pattern $patterns {
        set hits [lsearch -all -inline -glob [dict keys $clocks] [glob $pattern]]
        if {![llength $hits] && $query eq "get_clocks"} {
          error "[where $location]: get_clocks $pattern matches no clock of the partition"
        }
        foreach name $hits {
          lappend found clock:$name
        }
      }
    }
    get_pins - get_cells - get_nets {
      set kind [dict get {get_pins pin get_cells cell get_nets net} $query]
      foreach pattern $patterns {
        set hits [$query -quiet $sample/$pattern]
        if {![llength $hits]} {
          error "[where $location]: $query $pattern matches nothing in $sample"
        }
        foreach object $hits {
          lappend found $kind:[local $sample [get_full_name $object]]
        }
      }
    }
    get_lib_cells {
      foreach pattern $patterns {
        if {![llength [get_lib_cells -quiet $pattern]]} {
          error "[where $location]: get_lib_cells $pattern matches no library cell"
        }
        lappend found lib_cell:$pattern
      }
    }
    at_mean_arrival {
      if {[llength $patterns] != 1 || ![dict exists $clocks [lindex $patterns 0]]} {
        error "[where $location]: at_mean_arrival needs one clock of the partition"
      }
      return [list -clock [lindex $patterns 0]]
    }
  }
  return $found
}

proc port_sdc::record {command words location} {
  variable records
  variable clocks

  if {$command eq "create_clock"} {
    set parsed [options $command $words {-add} {-name -period -waveform} {} $location]
    if {[dict exists $parsed flags -add]} {
      error "[where $location]: create_clock -add has no translation"
    }
    set sources [objects $parsed positional]
    if {[llength $sources] != 1 || ![string match port:* [lindex $sources 0]]} {
      error "[where $location]: create_clock needs exactly one port of the partition"
    }
    set port [string range [lindex $sources 0] 5 end]
    set name [expr {[dict exists $parsed values -name] ? [dict get $parsed values -name] : $port}]
    set period [dict get $parsed values -period]
    set waveform [expr {[dict exists $parsed values -waveform] ? [dict get $parsed values -waveform] \
      : [list 0 [expr {$period / 2.0}]]}]
    dict set clocks $name [dict create port $port period $period waveform $waveform]
  }
  set record [dict create command $command words $words location $location]
  if {$command eq "create_clock"} {
    dict set record clock $name
  }
  lappend records $record
  return ""
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
proc port_sdc::options {command words flags valued repeated location} {
  set parsed [dict create flags {} values {} positional {}]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string is double -strict $word] || ![string match -* $word]} {
      dict lappend parsed positional $word
    } elseif {$word in $flags} {
      dict set parsed flags $word 1
    } elseif {$word in $valued || $word in $repeated} {
      if {[incr index] >= [llength $words]} {
        error "[where $location]: $command $word has no value"
      }
      if {$word in $repeated} {
        dict set parsed values $word [concat [expr {[dict exists $parsed values $word] ? \
          [dict get $parsed values $word] : {}}] [list [lindex $words $index]]]
      } else {
        dict set parsed values $word [lindex $words $index]
      }
    } else {
      error "[where $location]: $command $word has no translation"
    }
  }
  return $parsed
}

# Object words, flattened
proc port_sdc::objects {parsed key} {
  set found {}
  foreach word [dict get $parsed $key] {
    foreach item $word {
      if {[regexp {^(port|clock|pin|cell|net|lib_cell):} $item]} {
        lappend found $item
      }
    }
  }
  return $found
}

proc port_sdc::kinds {items} {
  set kinds {}
  foreach item $items {
    dict lappend kinds [lindex [split $item :] 0] [string range $item [string first : $item]+1 end]
  }
  return $kinds
}

# ============================================================================
# Mapping to a copy
# ============================================================================

proc port_sdc::cached {key script} {
  variable cache
  if {![dict exists $cache $key]} {
    dict set cache $key [uplevel 1 $script]
  }
  return [dict get $cache $key]
}

# Leaf loads past a copy's pin
proc port_sdc::leaves {copy port} {
  variable ports
  return [cached [list leaves $copy $port] {
    set found {}
    if {[dict get $ports $port] eq "input"} {
      set nets [get_nets -quiet $copy/$port]
    } else {
      set nets [get_nets -quiet -of_objects [get_pins $copy/$port]]
    }
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[get_property $pin is_hierarchical]} {
          if {[dict get $ports $port] eq "output" && [get_property $pin direction] eq "input" \
              && [string first $copy/ $name] != 0} {
            foreach inner [get_pins -quiet -of_objects [get_nets -quiet $name]] {
              if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} {
                lappend found [get_full_name $inner]
              }
            }
          }
        } elseif {[get_property $pin direction] eq "input"} {
          lappend found $name
        }
      }
      foreach outer [get_ports -quiet -of_objects $net] {
        lappend found [get_full_name $outer]
      }
    }
    set found
  }]
}

# Top clock at a copy's clock pin
proc port_sdc::top_clock {copy name} {
  variable clocks
  return [cached [list clock $copy $name] {
    set port [dict get $clocks $name port]
    set found {}
    foreach pin [leaves $copy $port] {
      foreach clock [get_property [get_pins $pin] clocks] {
        dict set found [get_name $clock] 1
      }
    }
    if {[dict size $found] != 1} {
      error "$copy/$port carries [expr {[dict size $found] ? [join [dict keys $found] {, }] : {no clock}}],\
        not one clock for the partition's $name"
    }
    set top [dict keys $found]
    set period [get_property [get_clocks $top] period]
    set waveform [lmap edge [[get_clocks $top] waveform] {sta::time_sta_ui $edge}]
    foreach {what theirs ours} [list period $period [dict get $clocks $name period] \
        waveform $waveform [dict get $clocks $name waveform]] {
      foreach a $theirs b $ours {
        if {$a eq "" || $b eq "" || abs($a - $b) > 0.01} {
          error "$top has $what $theirs at $copy/$port, the partition's $name $ours"
        }
      }
    }
    set top
  }]
}

# Register clock pins of a top clock inside a copy, with their instances.
# A register that another clock also reaches cannot stand for this one.
proc port_sdc::registers {copy clock} {
  return [cached [list registers $copy $clock] {
    set owners [cached owners {
      set owners {}
      foreach other [all_clocks] {
        foreach pin [all_registers -clock_pins -clock $other] {
          dict lappend owners [get_full_name $pin] [get_name $other]
        }
      }
      set owners
    }]
    set pins {}
    set instances {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set name [get_full_name $pin]
      if {[string first $copy/ $name] != 0} {
        continue
      }
      if {[llength [dict get $owners $name]] > 1} {
        error "$name is clocked by [join [dict get $owners $name] {, }], so $clock\
          cannot be scoped to $copy by its registers"
      }
      lappend pins $pin
      dict set instances [file dirname $name] 1
    }
    list $pins $instances
  }]
}

# Objects of one kind in a copy
proc port_sdc::map {copy kind names} {
  variable ports
  switch $kind {
    port {
      set match {}
      foreach name $names {
        lappend match {*}[leaves $copy $name]
      }
      return [list [get_pins [lmap name $names {string cat $copy/ $name}]] \
        [shown get_pins $copy $names] [list pins [dict create {*}[concat {*}[lmap pin $match {list $pin 1}]]]]]
    }
    pin {
      return [list [get_pins [lmap name $names {string cat $copy/ $name}]] [shown get_pins $copy $names] \
        [list pins [dict create {*}[concat {*}[lmap name $names {list $copy/$name 1}]]]]]
    }
    cell {
      return [list [get_cells [lmap name $names {string cat $copy/ $name}]] [shown get_cells $copy $names] \
        [list cells [dict create {*}[concat {*}[lmap name $names {list $copy/$name 1}]]]]]
    }
    net {
      set match {}
      foreach net [get_nets [lmap name $names {string cat $copy/ $name}]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          lappend match [get_full_name $pin] 1
        }
      }
      return [list [get_nets [lmap name $names {string cat $copy/ $name}]] [shown get_nets $copy $names] \
        [list pins [dict create {*}$match]]]
    }
    clock {
      set mapped [lsort -unique [lmap name $names {top_clock $copy $name}]]
      return [list [get_clocks $mapped] "\[get_clocks {$mapped}\]" [list clocks $mapped]]
    }
  }
  error "$kind objects have no translation"
}

proc port_sdc::shown {query copy names} {
  if {[llength $names] > 3} {
    return "\[$query {$copy/[lindex $names 0] ...} ([llength $names])\]"
  }
  return "\[$query {[join [lmap name $names {string cat $copy/ $name}]]}\]"
}

# ============================================================================
# Translation
# ============================================================================

proc port_sdc::issue {source copy words shown matcher} {
  variable issued
  if {[catch {uplevel #0 $words} message]} {
    error "[where [dict get $source location]]: $shown failed in $copy: $message"
  }
  lappend issued [dict create source [dict get $source index] copy $copy shown $shown matcher $matcher]
}

proc port_sdc::translate {copies out} {
  variable records
  variable exceptions
  variable design_wide
  variable boundary
  variable issued {}

  # Dispositions
  set wide {}
  set index 0
  foreach record $records {
    dict set record index [incr index]
    set command [dict get $record command]
    set words [dict get $record words]
    set location [dict get $record location]
    if {[dict exists $record disposition]} {
    } elseif {$command eq "create_clock"} {
      dict set record disposition clock
      dict set record note [join [lmap copy $copies {string cat $copy " " [top_clock $copy [dict get $record clock]]}] ", "]
    } elseif {$command in $boundary} {
      dict set record disposition boundary
      foreach item [objects [dict create all $words] all] {
        if {![regexp {^(port|lib_cell|clock):} $item]} {
          error "[where $location]: $command on $item, which is not a partition pin, has no translation"
        }
      }
    } elseif {$command in $design_wide || ($command eq "set_timing_derate" && ![has_instances $words])} {
      dict set record disposition design-wide
      foreach copy $copies {
        set mapped [design_wide_words $copy $command $words $location]
        dict set wide [join $mapped] [list $record $mapped]
      }
    } elseif {$command in $exceptions || $command eq "set_clock_groups"} {
      dict set record disposition exception
    } elseif {$command in {set_case_analysis set_disable_timing set_timing_derate}} {
      dict set record disposition pins
    } else {
      error "[where $location]: $command has no translation"
    }
    lset records [expr {$index - 1}] $record
  }

  # Settings that a flat session holds once for the whole design must
  # already be the top's: issuing them again may not change the written SDC.
  if {[dict size $wide]} {
    write_sdc -no_timestamp $out/top_before.sdc
    dict for {key entry} $wide {
      lassign $entry record words
      if {[catch {uplevel #0 $words} message]} {
        error "[where [dict get $record location]]: [join $words] failed: $message"
      }
    }
    write_sdc -no_timestamp $out/top_after.sdc
    set before [split [string trim [read_file $out/top_before.sdc]] \n]
    set after [split [string trim [read_file $out/top_after.sdc]] \n]
    if {$before ne $after} {
      set changed [lmap line $after {expr {$line in $before ? [continue] : $line}}]
      error "the partition's design-wide settings differ from the top's: [join [lrange $changed 0 2] {; }]"
    }
  }

  # Exceptions and pin settings, copy by copy
  set index 0
  foreach record $records {
    set count [llength $issued]
    foreach copy $copies {
      switch [dict get $record disposition] {
        exception {
          exception $record $copy
        }
        pins {
          inside $record $copy
        }
      }
    }
    dict set record flat [expr {[llength $issued] - $count}]
    lset records $index $record
    incr index
  }

  # Report
  set report [open $out/translation.rpt w]
  foreach record $records {
    set disposition [dict get $record disposition]
    puts $report "[where [dict get $record location]]: [dict get $record command] [shown_words [dict get $record words]]"
    puts $report "  [dict get {
      helper      {sign-off helper, whose at_mean_arrival names only the clock for the pin budgets}
      clock       {the top's clock at each copy's pin}
      boundary    {pin budget or environment, replaced by the top's netlist}
      design-wide {a setting of the whole flat design, equal to the top's}
      exception   {scoped to each copy}
      pins        {on the pins of each copy}
    } $disposition], [dict get $record flat] flat commands"
    if {[dict exists $record note]} {
      puts $report "    [dict get $record note]"
    }
    foreach entry $issued {
      if {[dict get $entry source] == [dict get $record index] && [dict get $entry copy] eq [lindex $copies 0]} {
        puts $report "    [dict get $entry shown]"
      }
    }
  }
  close $report

  set stream [open $out/translation.csv w]
  puts $stream "index,file,line,disposition,flat_commands,command"
  foreach record $records {
    regexp {^(.*) line (\d+)$} [where [dict get $record location]] -> file line
    set text "[dict get $record command] [shown_words [dict get $record words]]"
    puts $stream [join [list [dict get $record index] $file $line [dict get $record disposition] \
      [dict get $record flat] "\"[string map {\" \"\"} $text]\""] ,]
  }
  close $stream
  return [llength $issued]
}

proc port_sdc::read_file {path} {
  set stream [open $path]
  set text [::read $stream]
  close $stream
  return $text
}

proc port_sdc::shown_words {words} {
  set parts {}
  foreach word $words {
    set items [objects [dict create all [list $word]] all]
    if {![llength $items]} {
      lappend parts $word
      continue
    }
    dict for {kind names} [kinds $items] {
      set query [dict get {port get_ports clock get_clocks pin get_pins cell get_cells net get_nets lib_cell get_lib_cells} $kind]
      if {[llength $names] > 4} {
        lappend parts "\[$query {[join [lrange $names 0 2]] ...} ([llength $names])\]"
      } else {
        lappend parts "\[$query {[join $names]}\]"
      }
    }
  }
  return [join $parts]
}

proc port_sdc::has_instances {words} {
  foreach item [objects [dict create all $words] all] {
    if {![string match lib_cell:* $item]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Design-wide settings
# ----------------------------------------------------------------------------
proc port_sdc::design_wide_words {copy command words location} {
  set mapped {}
  foreach word $words {
    set items [objects [dict create all [list $word]] all]
    if {![llength $items]} {
      lappend mapped $word
      continue
    }
    set kinds [kinds $items]
    if {[dict keys $kinds] eq "clock"} {
      lappend mapped [get_clocks [lsort -unique [lmap name [dict get $kinds clock] {top_clock $copy $name}]]]
    } elseif {[dict keys $kinds] eq "lib_cell"} {
      lappend mapped [get_lib_cells [dict get $kinds lib_cell]]
    } else {
      error "[where $location]: $command on [join [dict keys $kinds] { and }] objects has no translation"
    }
  }
  return [concat $command $mapped]
}

# ----------------------------------------------------------------------------
# Pins and cells inside a copy
# ----------------------------------------------------------------------------
proc port_sdc::inside {record copy} {
  set command [dict get $record command]
  set location [dict get $record location]
  set words {}
  set shown {}
  set match {}
  foreach word [dict get $record words] {
    set items [objects [dict create all [list $word]] all]
    if {![llength $items]} {
      lappend words $word
      lappend shown $word
      continue
    }
    dict for {kind names} [kinds $items] {
      if {$kind ni {port pin cell}} {
        error "[where $location]: $command on $kind objects has no translation"
      }
      if {$kind eq "port" && $command ne "set_case_analysis"} {
        error "[where $location]: $command on a partition pin has no translation"
      }
      lassign [map $copy $kind $names] objects text matcher
      lappend words $objects
      lappend shown $text
      lappend match $matcher
    }
  }
  issue $record $copy [concat $command $words] [join [concat $command $shown]] \
    [dict create sides {max min} from {} throughs [list [merge $match]] to {}]
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# A clock in -from reaches the copy two ways: from its registers inside, and
# from outside through the copy's input pins. Ports become -through pins.
# Clocks in -to stay clocks once the path is scoped to the copy; otherwise
# they also split into registers inside and output pins.
proc port_sdc::exception {record copy} {
  variable ports
  set command [dict get $record command]
  set location [dict get $record location]

  if {$command eq "set_clock_groups"} {
    set parsed [options $command [dict get $record words] {-asynchronous -logically_exclusive -physically_exclusive} \
      {-name} {-group} $location]
    set groups [dict get $parsed values -group]
    if {[llength [dict get $parsed positional]] || [llength $groups] < 2} {
      error "[where $location]: set_clock_groups needs two groups or more"
    }
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          path_exception $record $copy set_false_path {} {} $from {} $to
        }
      }
    }
    return
  }

  set flags [dict get {set_false_path {-setup -hold} set_max_delay {-ignore_clock_latency}
    set_min_delay {-ignore_clock_latency} set_multicycle_path {-setup -hold -start -end}} $command]
  set parsed [options $command [dict get $record words] $flags {-from -to} {-through} $location]
  set values [dict get $parsed positional]
  if {[llength $values] != ($command eq "set_false_path" ? 0 : 1)} {
    error "[where $location]: $command has [llength $values] values"
  }
  path_exception $record $copy $command [dict keys [dict get $parsed flags]] $values \
    [value $parsed -from] [value $parsed -through] [value $parsed -to]
}

proc port_sdc::value {parsed key} {
  if {[dict exists $parsed values $key]} {
    return [dict get $parsed values $key]
  }
  return {}
}

proc port_sdc::path_exception {record copy command flags values from throughs to} {
  variable ports
  variable clocks
  set location [dict get $record location]

  # Checks it can remove
  set sides [dict get {set_false_path {max min} set_max_delay max set_min_delay min set_multicycle_path {max min}} $command]
  if {"-setup" in $flags && "-hold" ni $flags} {
    set sides max
  } elseif {"-hold" in $flags && "-setup" ni $flags} {
    set sides min
  }
  set clock_ports [lmap clock [dict values $clocks] {dict get $clock port}]
  set inputs {}
  set outputs {}
  dict for {name direction} $ports {
    if {$direction eq "input" && $name ni $clock_ports} {
      lappend inputs $name
    } elseif {$direction eq "output"} {
      lappend outputs $name
    }
  }

  # -through lists
  set middle {}
  foreach list $throughs {
    set words {}
    set shown {}
    set match {}
    dict for {kind names} [kinds $list] {
      if {$kind eq "clock"} {
        error "[where $location]: $command -through a clock"
      }
      lassign [map $copy $kind $names] objects text matcher
      lappend words {*}$objects
      lappend shown $text
      lappend match $matcher
    }
    lappend middle [list $words [join $shown] [merge $match]]
  }

  # -from alternatives: {words shown matcher through_before}
  set starts {}
  dict for {kind names} [kinds $from] {
    switch $kind {
      port {
        lassign [map $copy port $names] objects text matcher
        lappend starts [list {} {} {} [list $objects $text $matcher]]
      }
      pin - cell {
        lassign [map $copy $kind $names] objects text matcher
        set instances [expr {$kind eq "cell" ? [lindex $matcher 1] \
          : [dict create {*}[concat {*}[lmap name $names {list [file dirname $copy/$name] 1}]]]}]
        lappend starts [list [list -from $objects] "-from $text" [list instances $instances] {}]
      }
      clock {
        lassign [map $copy clock $names] objects text matcher
        set pins {}
        set instances {}
        foreach clock [lindex $matcher 1] {
          lassign [registers $copy $clock] clock_pins clock_instances
          lappend pins {*}$clock_pins
          set instances [dict merge $instances $clock_instances]
        }
        if {[llength $pins]} {
          lappend starts [list [list -from $pins] "-from \[[llength $pins] register clock pins of\
            [lindex $matcher 1] in $copy\]" [list instances $instances] {}]
        }
        set entry_objects [get_pins [lmap name $inputs {string cat $copy/ $name}]]
        lappend starts [list [list -from $objects] "-from $text" $matcher \
          [list $entry_objects "\[input pins of $copy\]" [list entry $copy]]]
      }
      default {
        error "[where $location]: $command -from $kind objects"
      }
    }
  }
  set scoped [expr {[llength $starts] || [llength $middle]}]
  if {![llength $starts]} {
    set starts [list [list {} {} {} {}]]
  }

  # -to alternatives: {words shown matcher through_after}
  set ends {}
  dict for {kind names} [kinds $to] {
    switch $kind {
      port {
        lassign [map $copy port $names] objects text matcher
        lappend ends [list {} {} {} [list $objects $text $matcher]]
      }
      pin - cell {
        lassign [map $copy $kind $names] objects text matcher
        lappend ends [list [list -to $objects] "-to $text" $matcher {}]
      }
      clock {
        lassign [map $copy clock $names] objects text matcher
        if {$scoped} {
          lappend ends [list [list -to $objects] "-to $text" $matcher {}]
          continue
        }
        set instances {}
        foreach clock [lindex $matcher 1] {
          set instances [dict merge $instances [lindex [registers $copy $clock] 1]]
        }
        if {[dict size $instances]} {
          lappend ends [list [list -to [get_cells [dict keys $instances]]] "-to \[[dict size $instances] registers of\
            [lindex $matcher 1] in $copy\]" [list instances $instances] {}]
        }
        set exit_objects [get_pins [lmap name $outputs {string cat $copy/ $name}]]
        lappend ends [list [list -to $objects] "-to $text" $matcher \
          [list $exit_objects "\[output pins of $copy\]" [list exit $copy]]]
      }
      default {
        error "[where $location]: $command -to $kind objects"
      }
    }
  }
  if {![llength $ends] && !$scoped} {
    error "[where $location]: $command names no partition object, so it cannot be scoped to a copy"
  }
  if {![llength $ends]} {
    set ends [list [list {} {} {} {}]]
  }

  foreach start $starts {
    foreach end $ends {
      lassign $start from_words from_shown from_matcher before
      lassign $end to_words to_shown to_matcher after
      set words [concat $command $flags $from_words]
      set shown [concat $command $flags]
      if {$from_shown ne ""} {
        lappend shown $from_shown
      }
      set match {}
      foreach through [concat [list $before] $middle [list $after]] {
        if {[llength $through]} {
          lassign $through objects text matcher
          lappend words -through $objects
          lappend shown -through $text
          lappend match $matcher
        }
      }
      lappend words {*}$to_words {*}$values
      if {$to_shown ne ""} {
        lappend shown $to_shown
      }
      lappend shown {*}$values
      issue $record $copy $words [join $shown] \
        [dict create sides $sides from $from_matcher throughs $match to $to_matcher]
    }
  }
}

# One matcher for a -through list of several kinds
proc port_sdc::merge {matchers} {
  if {[llength $matchers] == 1} {
    return [lindex $matchers 0]
  }
  return [list any $matchers]
}

# ============================================================================
# Failing endpoints and what removed them
# ============================================================================

# Worst failing path of each endpoint
proc port_sdc::failing {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000] {
    set slack [get_property $end slack]
    if {$slack >= 0} {
      continue
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} {
      continue
    }
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    dict set found $endpoint [list $slack \
      [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}] \
      [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}] \
      [get_full_name [get_property $end startpoint]] \
      [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]]
  }
  return $found
}

proc port_sdc::meets {matcher path copy} {
  lassign $path slack start_clock end_clock startpoint points endpoint
  lassign $matcher kind value
  switch $kind {
    "" {
      return 1
    }
    clocks {
      return 0
    }
    instances {
      return [dict exists $value [file dirname $startpoint]]
    }
    cells {
      foreach point $points {
        if {[dict exists $value [file dirname $point]]} {
          return 1
        }
      }
      return 0
    }
    pins {
      foreach point $points {
        if {[dict exists $value $point]} {
          return 1
        }
      }
      return 0
    }
    entry {
      if {[string first $value/ $startpoint] == 0} {
        return 0
      }
      foreach point $points {
        if {[string first $value/ $point] == 0} {
          return 1
        }
      }
      return 0
    }
    exit {
      set inside 0
      foreach point $points {
        set here [expr {[string first $value/ $point] == 0}]
        if {$inside && !$here} {
          return 1
        }
        set inside $here
      }
      return 0
    }
    any {
      foreach one $value {
        if {[meets $one $path $copy]} {
          return 1
        }
      }
      return 0
    }
  }
  error "matcher $kind unknown"
}

proc port_sdc::covers {entry side path} {
  set matcher [dict get $entry matcher]
  if {$side ni [dict get $matcher sides]} {
    return 0
  }
  lassign $path slack start_clock end_clock startpoint points endpoint
  set copy [dict get $entry copy]
  set from [dict get $matcher from]
  if {[lindex $from 0] eq "clocks"} {
    if {$start_clock ni [lindex $from 1]} {
      return 0
    }
  } elseif {![meets $from $path $copy]} {
    return 0
  }
  foreach through [dict get $matcher throughs] {
    if {![meets $through $path $copy]} {
      return 0
    }
  }
  set to [dict get $matcher to]
  switch [lindex $to 0] {
    clocks {
      return [expr {$end_clock in [lindex $to 1]}]
    }
    instances - cells {
      return [dict exists [lindex $to 1] [file dirname $endpoint]]
    }
    pins {
      return [dict exists [lindex $to 1] $endpoint]
    }
  }
  return 1
}

# Endpoints removed, with their command
proc port_sdc::removed {before after side file} {
  variable issued
  variable records
  set stream [open $file a]
  set removed 0
  foreach {endpoint path} $before {
    if {[dict exists $after $endpoint]} {
      continue
    }
    incr removed
    set source none
    foreach entry $issued {
      if {[covers $entry $side [concat $path [list $endpoint]]]} {
        set source [dict get $entry source]
        break
      }
    }
    lassign $path slack start_clock end_clock startpoint
    puts $stream [format "%s,%s,%.2f,%s,%s,%s,%s" [dict get {max setup min hold} $side] $endpoint \
      $slack $start_clock $end_clock $startpoint $source]
  }
  close $stream
  set added [llength [lmap endpoint [dict keys $after] {expr {[dict exists $before $endpoint] ? [continue] : 1}}]]
  return [list $removed $added]
}
