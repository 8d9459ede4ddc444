# Metal-only ECO: routing of the patch's nets alone, in a scratch database read from DEF

source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(ECO_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

# Scratch database
# The router crashes while writing pin access back into a database that was routed
# before, so the patched layout is read again from its DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $out_dir/eco_patch.def
set block [ord::get_db_block]

set patch_nets [dict create]
set branched [dict create]
foreach line [split [string trim [read [open $out_dir/eco_nets.txt]]] \n] {
  set pins [lassign $line name kind]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in the patched DEF"
  }
  if {$kind eq "branched"} {
    dict set branched $name $pins
  } else {
    dict set patch_nets $name $kind
  }
}

# Branches
# A tapped net keeps its wire. For this session its new pins move to a net of their own,
# whose other pin is the tapped net's whole wiring on M2 to M4, so that the router draws
# only the branch and may join the old wire anywhere. The rest of the old wire, its cuts
# and any metal above M4, is held. The splice appends the branch to the tapped net's wire.
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

set branch_index 0
dict for {name pins} $branched {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco_branch[incr branch_index]]
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_branch$branch_index]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  set swire [odb::dbSWire_create $net ROUTED]
  set joins 0
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $eco_top_level} {
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr joins
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  if {$joins == 0} {
    error "eco_route: tapped net $name has no wire on M2 to M4"
  }
  $bpin setPlacementStatus FIRM
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  dict set patch_nets eco_branch$branch_index "branch $name"
}

# Held wiring
# Every other net keeps its wire as a regular net. Global routing passes over nets that
# have wires, so they get no guides, and the detailed router leaves a net without guides
# as it is while it checks the patch against it with every rule, corner spacing too, which
# it skips against special wiring. The router refuses a routed net with a port
# (DRT-0415), so those few are held as special wiring, their vias as vias.
set held 0
set special 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  incr held
  if {[llength [$net getBTerms]] == 0} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr special
}
puts "ECO route: $held nets held, $special of them special, [dict size $patch_nets] nets to route"

# Keep-outs
# The port nets and the tapped nets' held parts are special here, so a patch corner can
# still come near them. The splice checks the patched database and lists keep-outs at
# each marker between a patch net and another net, which every later round routes around.
set keepouts 0
if {[file exists $out_dir/eco_keepouts.txt]} {
  set tech [[ord::get_db] getTech]
  foreach line [split [string trim [read [open $out_dir/eco_keepouts.txt]]] \n] {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
}
puts "ECO route: $keepouts keep-outs from earlier rounds"

# Patch routing
# M2 to M4 only, so that the upper masks stay as they are.
set_routing_layers -signal $eco_signal_layers
global_route -verbose
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations

# Patch wires
# Each routed net is written as the wire decoder's opcodes, which the splice replays into
# the patched database.
set handle [open $out_dir/eco_wires.txt w]
foreach name [dict keys $patch_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_route: net $name has no wire after routing"
  }
  if {[string match "branch *" [dict get $patch_nets $name]]} {
    puts $handle "BRANCH [lindex [dict get $patch_nets $name] 1]"
  } else {
    puts $handle "NET $name"
  }

  # The decoder's getRect takes no output arguments in Tcl, so a patch's four offsets are
  # read from the wire's own data: a RECT opcode followed by three operands.
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set rect {}
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend rect [$wire getData [expr {$index + $offset}]]
      }
      lappend rects $rect
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      puts $handle "PATH [[$decoder getLayer] getName] [$decoder getWireType]"
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      puts $handle "JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
    } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
      puts $handle "SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
    } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
      puts $handle "VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      puts $handle "POINT [$decoder getJunctionId] [$decoder getPoint]"
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      puts $handle "POINT_EXT [$decoder getJunctionId] [$decoder getPoint_ext]"
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      puts $handle "TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]"
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      puts $handle "VIA [$decoder getJunctionId] [[$decoder getVia] getName]"
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set rects [lassign $rects rect]
      puts $handle "RECT $rect"
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      puts $handle "RULE [[$decoder getRule] getName]"
    } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
      continue
    } else {
      error "eco_route: net $name has wire opcode $opcode, which the splice does not know"
    }
  }
}
close $handle
