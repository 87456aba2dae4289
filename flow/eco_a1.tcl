# Metal-only ECO on the A0 layout

source flow/common.tcl
source flow/held_nets.tcl
set start_time [clock seconds]
proc progress {message} {
    puts [format "ECO A1 %5d s: %s" [expr {[clock seconds] - $::start_time}] $message]
}

# Nets that an earlier attempt of this stage unwires before routing, and gate pins that it protects with a spare
# diode (see the detailed route and the antenna check below)
# The first attempt starts with neither. An attempt that notes one ends with status 3, and flow/eco_a1_attempts.sh
# then runs this script again in a new session, since the detailed router keeps its own copy of the design between
# calls; each attempt reads the lists that the earlier ones wrote, so that a stage of the same inputs makes the
# same attempts. ECO_A1_ATTEMPTS (6 unless set) bounds the attempts.
set attempt [expr {[info exists ::env(ECO_A1_ATTEMPT)] ? $::env(ECO_A1_ATTEMPT) : 1}]
set attempt_limit [expr {[info exists ::env(ECO_A1_ATTEMPTS)] ? $::env(ECO_A1_ATTEMPTS) : 6}]
set cleared_file $results/eco_a1_cleared.txt
set diodes_file $results/eco_a1_diodes.txt
if {$attempt == 1} {
    file delete $cleared_file $diodes_file
}
proc read_list {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}
set cleared [read_list $cleared_file]
set diode_pins [read_list $diodes_file]
progress "attempt $attempt, [llength $cleared] unchanged nets to unwire: $cleared;\
    [llength $diode_pins] pins to protect with a spare diode: $diode_pins"

# Hold every pin that A0 reaches to the via that A0 put there
# The router may reach a pin through any of its access points, and a via at another point moves its li1 pad, which
# can then reach past the cell's own li1, a change below mcon. A copy of the start database therefore gives each
# cell a pin access class of its own kind, in which every pin has only the via points of A0, or the point that most
# cells of the class use for a pin that A0 leaves open. The Tcl interface of odb cannot create access points (its
# dispatcher refuses their uint32_t class index), so a Python session of the tool writes that copy.
set access_script {
import collections
import sys
import time

import odb

source, target = sys.argv[1:3]
start = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
li1 = tech.findLayer("li1")
print(f"ECO A1 access: read {source} in {time.time() - start:.0f} s", flush=True)

# Take the via that the router uses by default above each metal layer
upper_via = {"met1": tech.findVia("M1M2_PR"), "met2": tech.findVia("M2M3_PR"), "met3": tech.findVia("M3M4_PR")}

# Collect the li1 boxes of each pin of a cell in its own coordinates
pin_boxes = {}


def signal_pins(master):
    if master.getName() not in pin_boxes:
        pins = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in mpin.getGeometry()
                         if box.getTechLayer() == li1]
                pins.append((mterm.getName(), mpin, boxes))
        pin_boxes[master.getName()] = pins
    return pin_boxes[master.getName()]


# List the li1 and metal 1 boxes of a pin in its cell's coordinates
# Closed points on each box keep the router from finding a pin in a window that holds none of its open points
# (DRT-1231), as it can when it meets the pin through a metal 1 wire.
def shapes(mpin):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in mpin.getGeometry()
            if box.getTechLayer() is not None and box.getTechLayer().getName() in ("li1", "met1")]


# Map a point of the layout into a cell's own coordinates
def local(inst, x, y):
    ox, oy = inst.getOrigin()
    orient = inst.getOrient()
    if orient == "R0":
        return x - ox, y - oy
    if orient == "MX":
        return x - ox, oy - y
    if orient == "MY":
        return ox - x, y - oy
    if orient == "R180":
        return ox - x, oy - y
    return None


# Map a point of a cell into the layout, relative to the cell's location
def global_point(inst, x, y):
    ox, oy = inst.getOrigin()
    lx, ly = inst.getLocation()
    orient = inst.getOrient()
    sx = -1 if orient in ("MY", "R180") else 1
    sy = -1 if orient in ("MX", "R180") else 1
    return ox + sx * x - lx, oy + sy * y - ly


# List the mcon vias of a net, with their points
def mcon_vias(wire):
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            if via.getBottomLayer() == li1:
                vias.append((point[0], point[1], via))
    return vias


# Find the pin under each mcon via of A0
held = collections.defaultdict(lambda: collections.defaultdict(list))
stray = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    iterms = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isCore()]
    for x, y, via in mcon_vias(wire):
        found = False
        for iterm in iterms:
            inst = iterm.getInst()
            point = local(inst, x, y)
            if point is None:
                continue
            for name, mpin, boxes in signal_pins(inst.getMaster()):
                if name != iterm.getMTerm().getName():
                    continue
                if any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in boxes):
                    lx, ly = inst.getLocation()
                    entry = (x - lx, y - ly, via.getName())
                    if entry not in held[inst.getName()][mpin.getId()]:
                        held[inst.getName()][mpin.getId()].append(entry)
                    found = True
                    break
            if found:
                break
        if not found:
            stray += 1
print(f"ECO A1 access: {sum(len(pins) for pins in held.values())} pins of {len(held)} cells have mcon vias of A0, "
      f"{stray} vias lie on no pin of their net ({time.time() - start:.0f} s)", flush=True)

# Take the via that most cells of one class use on a pin as the access of that pin where A0 has none
usage = collections.defaultdict(collections.Counter)
for inst_name, pins in held.items():
    inst = block.findInst(inst_name)
    for mpin_id, entries in pins.items():
        usage[(inst.getMaster().getName(), inst.getPinAccessIdx(), mpin_id)][entries[0]] += 1

# Give each held cell a class of its own kind whose every pin has only the access that A0 used
# The new classes are numbered from 1000, well above those of the router's pin access step, because neither
# interface can read how many classes a pin has, and a shared number would add the class's own points.
classes = {}
next_index = collections.defaultdict(lambda: 1000)
skipped = collections.Counter()
points = 0
closed = 0
copied = 0
members = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or not signal_pins(master):
        continue
    pins = held.get(inst.getName(), {})
    choice = []
    for name, mpin, boxes in signal_pins(master):
        iterm = inst.findITerm(name)
        siblings = [other.getId() for other in mpin.getMTerm().getMPins() if other.getId() in pins]
        if mpin.getId() in pins:
            choice.append((mpin, tuple(pins[mpin.getId()])))
            continue

        # Give a second shape of a pin that A0 reaches elsewhere a point without access
        x1, y1, x2, y2 = boxes[0] if boxes else (0, 0, 0, 0)
        closed_point = ((global_point(inst, (x1 + x2) // 2, (y1 + y2) // 2), None),)
        if siblings:
            choice.append((mpin, closed_point))
            continue

        # Keep the access points above li1 of a pin that A0 reaches in metal 1, and close its li1 points
        wired = iterm.getNet() is not None and iterm.getNet().getWire() is not None
        upper = [point for point in iterm.getPrefAccessPoints() if point.getLayer() != li1]
        if wired and upper:
            own = [point for point in upper if point.getMPin().getId() == mpin.getId()]
            spread = tuple((global_point(inst, (x1 + x2) // 2, (y1 + y2) // 2), None)
                           for x1, y1, x2, y2 in shapes(mpin))
            choice.append((mpin, tuple(("copy", point.getId()) for point in own) + spread))
            continue

        # Take the via that most cells of the class use on an open pin
        common = usage.get((master.getName(), inst.getPinAccessIdx(), mpin.getId()))
        if common:
            choice.append((mpin, (common.most_common(1)[0][0],)))
            continue
        if iterm.getNet() is None:
            choice.append((mpin, closed_point))
            continue
        choice = None
        break
    if choice is None:
        skipped[master.getName()] += 1
        continue
    key = (master.getName(), inst.getPinAccessIdx(), tuple((mpin.getId(), entries) for mpin, entries in choice))
    if key not in classes:
        index = next_index[master.getName()]
        next_index[master.getName()] += 1
        preferred = {}
        for mpin, entries in choice:
            for entry in entries:
                point = odb.dbAccessPoint.create(block, mpin, index)
                point.setLayer(li1)
                if entry[-1] is None:
                    point.setPoint(odb.Point(*entry[0]))
                    closed += 1
                elif entry[0] == "copy":
                    original = odb.dbAccessPoint.getAccessPoint(block, entry[1])
                    point.setPoint(odb.Point(*original.getPoint()))
                    point.setLayer(original.getLayer())
                    for direction in ("NORTH", "SOUTH", "EAST", "WEST", "UP", "DOWN"):
                        if original.hasAccess(direction):
                            point.setAccess(True, direction)
                    if original.hasAccess("UP"):
                        point.addTechVia(1, upper_via[original.getLayer().getName()])
                    copied += 1
                else:
                    point.setPoint(odb.Point(entry[0], entry[1]))
                    point.setAccess(True, "UP")
                    point.addTechVia(1, tech.findVia(entry[2]))
                preferred.setdefault(mpin.getId(), point)
                points += 1
        classes[key] = (index, preferred)
    index, preferred = classes[key]
    members[key].append(inst.getName())
    inst.setPinAccessIdx(index)
    for mpin, entries in choice:
        inst.findITerm(mpin.getMTerm().getName()).setAccessPoint(mpin, preferred[mpin.getId()])
print(f"ECO A1 access: {sum(len(cells) for cells in members.values())} cells in {len(classes)} classes with "
      f"{points} access points ({closed} closed, {copied} above li1), {sum(skipped.values())} cells left as they "
      f"were ({time.time() - start:.0f} s)", flush=True)
for name, count in skipped.most_common(10):
    print(f"ECO A1 access:   left {count} {name}, a pin of which A0 reaches in no cell of its class")

odb.write_db(db, target)
print(f"ECO A1 access: wrote {target} in {time.time() - start:.0f} s", flush=True)
}
file mkdir $results
set channel [open $results/eco_a1_access.py w]
puts -nonewline $channel $access_script
close $channel
exec openroad -no_init -no_splash -exit -python $results/eco_a1_access.py $::env(ECO_START) $results/eco_a1_start.odb \
    >@ stdout 2>@ stderr

# Load the frozen A0 database with the held pins
read_libraries
read_db $results/eco_a1_start.odb
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports
progress "read $::env(ECO_START) with the pins held"

# Note the master, place, orientation and status of every cell, fillers and taps included
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

# Fail on any cell added, removed, moved, flipped or swapped
proc check_cells_unchanged {before when} {
    set after [cell_places]
    set faults {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend faults "$name changed from {$place} to {[dict get $after $name]}"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend faults "$name added"
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "ECO A1: $fault"
        }
        error "[llength $faults] cells differ from A0 $when"
    }
    progress "[dict size $after] cells, each as in A0 $when"
}
set places_before [cell_places]

# Note the pins of every net
# A net is changed when its set of pins changes, which a count alone misses where a patch swaps one driver for another.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Track the connection changes for the incremental global route
global_route -start_incremental

# Read the patch
# Each line is a Tcl list, and # starts a comment line:
#   change NAME                            the gates below belong to this change
#   gate NAME TYPE {PIN NET ...} ?NEAR?    a free spare cell of master TYPE, the nearest free spare cell whose name
#                                          matches the pattern TYPE, or the spare cell named TYPE, taken nearest to
#                                          the pins of its nets, or to the mean place of the cells listed in NEAR
#                                          (list a cell more than once to weight it; the NAME of a gate above
#                                          stands for the spare cell that it took)
#   tap INSTANCE PIN NET                   move a pin of an existing cell to NET
#   cut INSTANCE PIN                       leave an output pin of an existing cell open
#   clock NAME INSTANCE                    the flip-flop of gate NAME and INSTANCE share an ungated clock
# A net that A0 lacks is created. A new net given to a pin that already drives a net (the Q of a spare flip-flop,
# which feeds its scan chain) stands for that net. A net written @INSTANCE/PIN is the net on that pin in A0.
set patch {}
set widths [dict create change 1 gate {3 4} tap 3 cut 2 clock 2]
set channel [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {llength $line}]} {
        error "patch line $line_number is not a Tcl list: $line"
    }
    set keyword [lindex $line 0]
    if {![dict exists $widths $keyword] || [llength $line] - 1 ni [dict get $widths $keyword]} {
        error "patch line $line_number is not a change, gate, tap, cut or clock line: $line"
    }
    lappend patch [list $line_number {*}$line]
}
close $channel
progress "read [llength $patch] patch lines from $::env(ECO_PATCH)"

# Find a cell by its netlist name
# The database escapes the brackets of a bus bit in a cell name (u_diff/code\[0\]$_SDFF_PP1_), and a patch may
# leave them bare.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $inst
}

# Refuse a cell that the flow's repair or clock tree stages named
# Their names and nets differ between layouts of the same netlist, so a patch that names them would not carry over.
proc check_synthesized {line_number name} {
    set cell [lindex [split $name /] end]
    if {[regexp {^(place|net|rebuffer|split|clone|wire|hold|input|output|max_length|load_slew|fanout|clkbuf|clkinv|clkload|clock_|delay|ANTENNA|PHY_|TAP_|FILLER)} $cell]} {
        error "patch line $line_number: $name is a cell of the flow's repair or clock tree, which a patch must not name"
    }
}

# Resolve every @INSTANCE/PIN on the start database, before any edit
# The instance name may hold slashes, so it ends at the last one.
set anchors [dict create]
proc anchor_net {line_number reference} {
    if {[string index $reference 0] ne "@"} {
        return $reference
    }
    if {[dict exists $::anchors $reference]} {
        return [dict get $::anchors $reference]
    }
    set path [string range $reference 1 end]
    set slash [string last / $path]
    if {$slash < 1} {
        error "patch line $line_number: $reference is not @INSTANCE/PIN"
    }
    set inst_name [string range $path 0 [expr {$slash - 1}]]
    set pin [string range $path [expr {$slash + 1}] end]
    check_synthesized $line_number $inst_name
    set inst [find_instance $inst_name]
    if {$inst eq "NULL"} {
        error "patch line $line_number: no cell $inst_name in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch line $line_number: [[$inst getMaster] getName] $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "patch line $line_number: $inst_name/$pin is on no net in the start database"
    }
    dict set ::anchors $reference [$net getName]
    return [$net getName]
}
set resolved {}
foreach entry $patch {
    set arguments [lassign $entry line_number keyword]
    switch $keyword {
        gate {
            set connections {}
            foreach {pin name} [lindex $arguments 2] {
                lappend connections $pin [anchor_net $line_number $name]
            }
            lset arguments 2 $connections
        }
        tap {
            check_synthesized $line_number [lindex $arguments 0]
            lset arguments 2 [anchor_net $line_number [lindex $arguments 2]]
        }
        cut {
            check_synthesized $line_number [lindex $arguments 0]
        }
    }
    lappend resolved [list $line_number $keyword {*}$arguments]
}
set patch $resolved
dict for {reference name} $anchors {
    progress "$reference is net $name"
}

# Tell a tie net of a spare cluster by its driver, the LO pin of a spare conb_1
proc is_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]
            && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}

# Tell a net whose loads are only scan inputs
# Hold repair puts delay cells and buffers into the chains, so a chain is followed through them.
proc is_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} [[$inst getMaster] getName]]} {
            return 0
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![is_chain [$output getNet]]} {
                return 0
            }
        }
    }
    return 1
}

# Tell a spare cell that no earlier line has used
# Its inputs are tied or open, apart from the clock and scan pins of a flip-flop, and its outputs are open or
# feed a scan chain.
set used [dict create]
proc is_free {inst} {
    if {![string match spare_* [$inst getName]] || [dict exists $::used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {![is_chain $net]} {
                return 0
            }
        } elseif {![is_tie $net] && [$mterm getName] ni {CLK SCE SCD}} {
            return 0
        }
    }
    return 1
}

# Find a net of the patch, creating it when A0 lacks it
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Move one pin to a net, with the cell and the old net's dont_touch lifted for the edit
proc move_pin {iterm name} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set target [patch_net $name]
    if {$old eq $target} {
        return
    }
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set net_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_held
    }
    $iterm connect $target
    $inst setDoNotTouch $inst_held
}

# Resolve the name of a net that stands for the net of a spare output
set aliases [dict create]
proc resolve {name} {
    if {[dict exists $::aliases $name]} {
        return [[dict get $::aliases $name] getName]
    }
    return $name
}

# Find the centre of the pins already on the nets of a gate
# Tie nets and nets that no cell or port holds yet give no point.
proc centre {connections} {
    set x 0.0
    set y 0.0
    set count 0
    foreach {pin name} $connections {
        set net [$::block findNet [resolve $name]]
        if {$net eq "NULL" || [is_tie $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Pick the free spare cell of a master nearest to a point
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
proc nearest_spare {master point} {
    lassign $point x y
    set best NULL
    set best_distance 1e18
    foreach inst $::spares {
        if {[string match {*[*?]*} $master]} {
            if {![string match $master [$inst getName]]} {
                continue
            }
        } elseif {[$inst getMaster] ne $master} {
            continue
        }
        if {![is_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Trace a clock pin back to its port through buffers and inverters
# Returns the port and the number of inversions, and fails at any other cell, such as a clock gate.
proc clock_source {iterm} {
    set inversions 0
    set seen 0
    while {[incr seen] < 100} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate)} $master]} {
            error "clock net [$net getName] is driven by [$inst getName] ($master), not by a buffer or inverter"
        }
        if {[string match *inv* $master]} {
            incr inversions
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
    error "clock of [[$iterm getInst] getName] not traced to a port"
}

# Apply the patch line by line
set change ""
set changes [dict create]
set gate_cells [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach entry $patch {
    set arguments [lassign $entry line_number keyword]
    if {$keyword ne "change" && $change eq ""} {
        error "patch line $line_number: $keyword comes before any change line"
    }
    switch $keyword {
        change {
            set change [lindex $arguments 0]
            if {[dict exists $changes $change]} {
                error "patch line $line_number: change $change is named twice"
            }
            dict set changes $change {}
        }
        gate {
            lassign $arguments name type connections near
            if {[llength $connections] % 2} {
                error "patch line $line_number: the connections of $name are not pin and net pairs"
            }
            set inst [find_instance $type]
            if {$inst ne "NULL"} {
                if {![is_free $inst]} {
                    error "patch line $line_number: $type is not a free spare cell"
                }
            } else {
                set master $type
                if {![string match {*[*?]*} $type]} {
                    set master [$db findMaster $type]
                    if {$master eq "NULL"} {
                        set master [$db findMaster sky130_fd_sc_hd__$type]
                    }
                    if {$master eq "NULL"} {
                        error "patch line $line_number: no master $type"
                    }
                }
                if {$near ne ""} {
                    set x 0.0
                    set y 0.0
                    foreach cell $near {
                        # A gate of the patch named earlier stands for the spare cell that it took
                        if {[dict exists $gate_cells $cell]} {
                            set near_inst [dict get $gate_cells $cell]
                        } else {
                            check_synthesized $line_number $cell
                            set near_inst [find_instance $cell]
                        }
                        if {$near_inst eq "NULL"} {
                            error "patch line $line_number: no cell $cell"
                        }
                        set box [$near_inst getBBox]
                        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $near]}]
                        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $near]}]
                    }
                    set point [list $x $y]
                } else {
                    set point [centre $connections]
                }
                if {$point eq ""} {
                    error "patch line $line_number: $name joins no placed pin, so list the gates driving its nets first"
                }
                set inst [nearest_spare $master $point]
                if {$inst eq "NULL"} {
                    error "patch line $line_number: no free spare $type is left for $name"
                }
            }
            dict set gate_cells $name $inst
            foreach {pin net_name} $connections {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                    error "patch line $line_number: [[$inst getMaster] getName] has no signal pin $pin"
                }
                set old [$iterm getNet]
                set target [$block findNet [resolve $net_name]]
                if {$old eq "NULL" || [is_tie $old]} {
                    move_pin $iterm [resolve $net_name]
                } elseif {$target eq "NULL" && [$iterm isOutputSignal]} {
                    dict set aliases $net_name $old
                    progress "$net_name stands for [$old getName], which [$inst getName]/$pin drives"
                } elseif {$target ne $old} {
                    error "patch line $line_number: [$inst getName]/$pin is on [$old getName], not on $net_name"
                }
            }
            $inst setDoNotTouch 1
            dict set used [$inst getName] $name
            dict lappend changes $change [list $name [$inst getName]]
            set box [$inst getBBox]
            progress [format "%s: %s is %s at (%.1f, %.1f)" $change $name [$inst getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
        tap {
            lassign $arguments inst_name pin net_name
            set inst [find_instance $inst_name]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
                error "patch line $line_number: no pin $inst_name/$pin"
            }
            set old [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
            move_pin $iterm [resolve $net_name]
            progress "$change: $inst_name/$pin moved from $old to [resolve $net_name]"

            # Count a spare cell taken over by a tap, such as a spare flip-flop given a new D
            if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
                dict set used $inst_name $inst_name
                dict lappend changes $change [list $inst_name $inst_name]
            }
        }
        cut {
            lassign $arguments inst_name pin
            set inst [find_instance $inst_name]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
                error "patch line $line_number: no pin $inst_name/$pin"
            }
            if {![$iterm isOutputSignal]} {
                error "patch line $line_number: $inst_name/$pin is an input, which a cut would leave open"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $inst setDoNotTouch $held
            }
            progress "$change: $inst_name/$pin cut"
        }
        clock {
            lassign $arguments name inst_name
            if {![dict exists $gate_cells $name]} {
                error "patch line $line_number: no gate $name above"
            }
            set spare [dict get $gate_cells $name]
            set inst [find_instance $inst_name]
            if {$inst eq "NULL" || [$spare findITerm CLK] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
                error "patch line $line_number: $name and $inst_name must both be flip-flops with a CLK pin"
            }
            if {[catch {list [clock_source [$spare findITerm CLK]] [clock_source [$inst findITerm CLK]]} sources]} {
                error "patch line $line_number: $sources"
            }
            lassign $sources spare_clock clock
            if {[lindex $spare_clock 0] ne [lindex $clock 0] || [lindex $spare_clock 1] % 2 != [lindex $clock 1] % 2} {
                error "patch line $line_number: [$spare getName] is clocked by {$spare_clock}, $inst_name by {$clock}"
            }
            progress "$change: [$spare getName] and $inst_name are clocked by [lindex $clock 0] through buffers and inverters alone"
        }
    }
}

# Protect each gate pin that an earlier attempt found over an antenna limit with the free spare diode nearest to
# its cell
# The router of this stage rips up and reroutes nets beside the new wires, unchanged nets among them, so an attempt
# can leave a net over a limit that neither A0 nor the patch gave it. A spare diode on its net is a metal-only mend,
# and the net, which then gains a pin, is routed anew. These diodes belong to no change.
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set antenna_diodes {}
foreach entry $diode_pins {
    lassign $entry inst_name pin
    set inst [find_instance $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "antenna diode: no pin $inst_name/$pin on a net"
    }
    set box [$inst getBBox]
    set diode [nearest_spare $diode_master [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    if {$diode eq "NULL"} {
        error "antenna diode: no free spare diode is left for $inst_name/$pin"
    }
    move_pin [$diode findITerm DIODE] [[$iterm getNet] getName]
    $diode setDoNotTouch 1
    dict set used [$diode getName] antenna
    lappend antenna_diodes [list [$diode getName] $inst_name/$pin [[$iterm getNet] getName]]
    set diode_box [$diode getBBox]
    progress [format "antenna diode %s at (%.1f, %.1f) on %s for %s/%s" [$diode getName] \
        [expr {double([$diode_box xMin]) / $dbu}] [expr {double([$diode_box yMin]) / $dbu}] \
        [[$iterm getNet] getName] $inst_name $pin]
}

# Report the spare cells of each change and hold each to 30
set report [open $results/reports/eco_a1_spares.rpt w]
set over {}
dict for {change gates} $changes {
    set count [llength $gates]
    puts $report "$change: $count spare cells"
    foreach gate $gates {
        puts $report "  [lindex $gate 0] [lindex $gate 1]"
    }
    progress "$change uses $count spare cells"
    if {$count > 30} {
        lappend over "$change ($count)"
    }
}
puts $report "antenna diodes of the route: [llength $antenna_diodes] spare cells"
foreach entry $antenna_diodes {
    puts $report "  [lindex $entry 0] on [lindex $entry 2] at [lindex $entry 1]"
}
close $report
if {[llength $over]} {
    error "changes over 30 spare cells: [join $over {, }]"
}

# Check that every changed net has exactly one driver
set dirty [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    dict set dirty $name $net
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the patch"
    }
    if {$loads == 0} {
        progress "net $name drives nothing"
    }
}
check_cells_unchanged $places_before "after the patch"

# Note the mcon vias of every net before the unwiring
proc mcon_vias {net} {
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $vias
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA && [[[$decoder getTechVia] getBottomLayer] getName] eq "li1"} {
            lappend vias [list {*}$point [[$decoder getTechVia] getName]]
        }
    }
    rename $decoder ""
    return [lsort $vias]
}
set vias_before [dict create]
foreach net [$block getNets] {
    dict set vias_before [$net getName] [mcon_vias $net]
}
progress "mcon vias of [dict size $vias_before] nets noted"

# Take the wires off the changed nets
set unwired 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
progress "[dict size $dirty] nets changed, $unwired of them unwired: [join [dict keys $dirty] { }]"

# Take the wires off the unchanged nets on which an earlier attempt stopped
set rerouted $dirty
foreach name $cleared {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name, unwired after an earlier attempt, is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name $net
}

# Give each newly connected pin the access point that A0 uses on the same pin of a like cell
# The router runs without its pin access step and keeps every access point of A0, because a new one moves the
# li1 pad of a via, and that pad can reach beyond the cell's own li1, a change below mcon (seen on a spare
# flip-flop's D in a trial). Cells of one master with the same access index share their access points.
set bare {}
dict for {name net} $dirty {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [llength [$iterm getPrefAccessPoints]] == 0} {
            lappend bare $iterm
        }
    }
}
set wanted [dict create]
foreach iterm $bare {
    dict set wanted [[[$iterm getInst] getMaster] getName] 1
}
set known [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $wanted $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set key $master/[$inst getPinAccessIdx]/[[$iterm getMTerm] getName]
        if {![dict exists $known $key] && [llength [set points [$iterm getPrefAccessPoints]]]} {
            dict set known $key $points
        }
    }
}
foreach iterm $bare {
    set inst [$iterm getInst]
    set key [[$inst getMaster] getName]/[$inst getPinAccessIdx]/[[$iterm getMTerm] getName]
    if {![dict exists $known $key]} {
        error "no cell in A0 has an access point on $key, which [$inst getName]/[[$iterm getMTerm] getName] needs"
    }
    foreach point [dict get $known $key] {
        $iterm setAccessPoint [$point getMPin] $point
    }
}
progress "[llength $bare] new pins take the access points of A0"

# Route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/congestion_eco_a1.rpt
progress "global route done"

# Give every rerouted net guides on li1 and met1 over each gcell that its pins touch
# The detailed router routes a net only inside its guides and leaves a pin whose access point lies outside them
# open, without a marker. On the A0 layout of commit ad341de the reset net net9687 (70 pins, rerouted for change
# 2's reset gate) came back in three pieces: the global route reached u_regs/commit_request_seen/RESET_B in one
# gcell, and the pin's met1 access point lies in the next one. With these guides (commit 46fabb3) sign-off still
# found that pin unreached, so the guides are not the whole cause, which is not yet found.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines low high} {
    set from [lindex $lines 0]
    set to [lindex $lines end]
    foreach line $lines {
        if {$line <= $low} {
            set from $line
        }
    }
    foreach line [lreverse $lines] {
        if {$line >= $high} {
            set to $line
        }
    }
    if {$to <= $from} {
        set to [expr {$from + [lindex $lines 1] - [lindex $lines 0]}]
    }
    return [list $from $to]
}
set li1 [[ord::get_db_tech] findLayer li1]
set met1 [[ord::get_db_tech] findLayer met1]
set met2 [[ord::get_db_tech] findLayer met2]
set added_guides 0
dict for {name net} $rerouted {
    # A net left with one pin (a spare's tie net whose loads the patch took) has no guides and is not routed
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] == 0
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set have {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] in [list $li1 $met1]} {
            set box [$guide getBox]
            lappend have [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lassign [gcell_span $grid_x [$pin xMin] [$pin xMax]] x0 x1
        lassign [gcell_span $grid_y [$pin yMin] [$pin yMax]] y0 y1
        foreach layer [list $li1 $met1] via [list $met1 $met2] to_term {1 0} {
            set covered 0
            foreach entry $have {
                lassign $entry guide_layer gx0 gy0 gx1 gy1
                if {$guide_layer eq $layer && $gx0 <= $x0 && $gy0 <= $y0 && $gx1 >= $x1 && $gy1 >= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
                $guide setIsConnectedToTerm $to_term
                lappend have [list $layer $x0 $y0 $x1 $y1]
                incr added_guides
            }
        }
    }
}
progress "$added_guides pin guides added on li1 and met1"

# Join each li1 guide that no met1 guide overlaps to met1 in its own gcell
# The router joins the guides of two layers only where they share a gcell. The A0 final of 8f4d5bf kept li1 guides
# beside, not under, the next met1 guide on two nets that the patch leaves alone (net9900 at place9899/A), and the
# router stopped on them (DRT-0218, guide not connected). Guides only steer the router, so an unchanged net keeps
# its wires.
set joined 0
foreach net [$block getNets] {
    set lone {}
    set covers {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] eq $li1} {
            lappend lone [$guide getBox]
        } elseif {[$guide getLayer] eq $met1} {
            lappend covers [$guide getBox]
        }
    }
    foreach box $lone {
        set covered 0
        foreach other $covers {
            if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            odb::dbGuide_create $net $met1 $met2 [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
            incr joined
        }
    }
}
progress "$joined lone li1 guides joined to met1"

# Take the metal fill off before detailed routing
# The new wires are then routed against wires and cells alone, and the fill is made again by the same rules.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
progress "$fills fill shapes removed"

# Route in detail with the fillers in place and the access points of A0
# Fillers have only supply pins, so the router treats them as the placed cells they are. The clock trunk and
# H-tree nets are held as routed (flow/held_nets.tcl), as in the repair rounds of A0. Holding every unchanged net
# as well, with the first form of the hold, left 22 met1 shorts and spacing markers that the router could not clear
# on an earlier A0 layout, where holding the tree alone routed clean; the mcon report below names any unchanged net whose vias moved.
#
# The router stops with DRT-1231 where a worker rips up an unchanged net whose routing meets a pin in the worker's
# box while every access point of that pin lies outside it, since the held access classes above give a pin only the
# points that A0 used. On the A0 final of 04a31d7 it stopped so in its second optimization iteration on
# u_regs/curve_address[7]$_DFF_PN0_/RESET_B, which A0 reaches in met1 alone. A net routed anew ends at access
# points and is not cut so. Such a stop therefore notes the pin's net, and the next attempt unwires that net as well.
set held [hold_nets [rule_nets $rerouted]]
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $results/reports/eco_a1_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -no_pin_access -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log -> inst_name term_name]} {
        error "detailed route stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route stopped on $inst_name/$term_name, which has no net in the database"
    }
    set name [[$iterm getNet] getName]
    if {$name in $cleared || [dict exists $dirty $name]} {
        error "detailed route stopped on $inst_name/$term_name of net $name, which this attempt routed anew"
    }
    if {$attempt >= $attempt_limit} {
        error "detailed route stopped on $inst_name/$term_name of net $name after $attempt attempts"
    }
    set channel [open $cleared_file a]
    puts $channel $name
    close $channel
    progress "detailed route stopped on $inst_name/$term_name: attempt [expr {$attempt + 1}] unwires net $name too"
    exit 3
}
release_nets $held
set channel [open $results/reports/eco_a1_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
progress "detailed route done, $markers violations left"

# Report the mcon vias that the routing added or removed
# A held pin can only be reached at a via point of A0, so a new via point belongs to a pin that A0 leaves open, and a
# lost one to a pin that the patch leaves open. Either can change li1 where its pad reaches past the cell's li1.
set added {}
set removed {}
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $vias_before $name] ? [dict get $vias_before $name] : {}}]
    set after [mcon_vias $net]
    if {$before eq $after} {
        continue
    }
    if {![dict exists $dirty $name]} {
        lappend moved $name
    }
    # Each entry is a list, so that a name with escaped brackets (u_regs/gain1\[5\]) keeps its backslashes
    foreach via $after {
        if {$via ni $before} {
            lappend added [list $name {*}$via]
        }
    }
    foreach via $before {
        if {$via ni $after} {
            lappend removed [list $name {*}$via]
        }
    }
}
set fresh [dict create]
foreach entry $added {
    dict set fresh [lrange $entry 1 end] 1
}
foreach entry $removed {
    if {[dict exists $fresh [lrange $entry 1 end]]} {
        dict unset fresh [lrange $entry 1 end]
    }
}
progress "[llength $added] mcon vias added and [llength $removed] removed, [dict size $fresh] of the\
    added at points without a via in A0, [llength $moved] unchanged nets rerouted: [lrange $moved 0 9]"
foreach entry [lsort [concat [lmap entry $added {list added {*}$entry}] [lmap entry $removed {list removed {*}$entry}]]] {
    puts "ECO A1: [lindex $entry 0] via [lrange $entry 2 end] on [lindex $entry 1]"
}

# Put back each A0 via that the route dropped from a pin that stays on its net
# Where A0 passed through a pin, entering at one via and leaving at another, the reroute of that net may reach the
# pin at one of them alone, and the dropped via takes its li1 pad along. On the A0 final of 1a1d40f the tie net of
# cluster 181 lost the via at (626.750, 1225.190) on spare_181_mux2/A0, whose pad stood 5 nm past the pin's li1,
# and the XOR below mcon failed. Each such via goes back on its net with a met1 pad of the layer's minimum area,
# unless another net's met1 stands within spacing, which stops the stage. A net that the patch leaves with one pin
# has no wire and takes none back.
set readded [dict create]
foreach entry $added {
    dict set readded [lrange $entry 1 2] 1
}
set met1_area [expr {round([$met1 getArea] * $dbu * $dbu)}]
set met1_spacing [$met1 getSpacing]
# Name a net whose met1 comes within spacing of a new pad, or the pad's own net where its met1 comes near without
# touching
proc met1_clash {own p0 q0 p1 q1} {
    global block met1 met1_spacing
    set x0 [expr {$p0 - $met1_spacing}]
    set y0 [expr {$q0 - $met1_spacing}]
    set x1 [expr {$p1 + $met1_spacing}]
    set y1 [expr {$q1 + $met1_spacing}]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set near 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set paths [odb::new_dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::new_dbWirePath]
        set shape [odb::new_dbWirePathShape]
        set found 0
        while {!$found && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set rect [odb::dbWirePathShape_shape_get $shape]
                set boxes {}
                if {[$rect isVia]} {
                    set via [$rect getTechVia]
                    if {$via eq "NULL"} {
                        set via [$rect getVia]
                    }
                    lassign [$rect getViaXY] vx vy
                    foreach vbox [$via getBoxes] {
                        if {[$vbox getTechLayer] eq $met1} {
                            lappend boxes [list [expr {[$vbox xMin] + $vx}] [expr {[$vbox yMin] + $vy}] \
                                [expr {[$vbox xMax] + $vx}] [expr {[$vbox yMax] + $vy}]]
                        }
                    }
                } elseif {[$rect getTechLayer] eq $met1} {
                    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
                foreach other $boxes {
                    lassign $other a0 b0 a1 b1
                    if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1
                        && ($net ne $own || !($a1 >= $p0 && $a0 <= $p1 && $b1 >= $q0 && $b0 <= $q1))} {
                        set found 1
                    }
                }
            }
        }
        odb::delete_dbWirePathShape $shape
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $paths
        if {$found} {
            return [$net getName]
        }
    }
    return ""
}
set restored 0
foreach entry $removed {
    lassign $entry name x y via_name
    if {[dict exists $readded [list $x $y]]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the net $name of a dropped via is not in the database"
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set on_pin 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set on_pin 1
        }
    }
    if {!$on_pin} {
        continue
    }
    set via [[ord::get_db_tech] findVia $via_name]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $met1} {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
        }
    }
    # The pad grows along the via's longer side, centred, then to either end alone, then along the shorter side in
    # the same order, and takes the first form that no other met1 comes within spacing of. On the A0 final of
    # 0885d4e the centred pad of the via at (1545.830, 1108.570) on net117 came within spacing of clock_leaf_758.
    set pads {}
    foreach axis [expr {$x1 - $x0 >= $y1 - $y0 ? {x y} : {y x}}] {
        if {$axis eq "x"} {
            set grow [expr {max(0, int(ceil($met1_area / double($y1 - $y0))) - ($x1 - $x0))}]
        } else {
            set grow [expr {max(0, int(ceil($met1_area / double($x1 - $x0))) - ($y1 - $y0))}]
        }
        set half [expr {(($grow + 1) / 2 + 4) / 5 * 5}]
        set full [expr {($grow + 4) / 5 * 5}]
        foreach {low high} [list $half $half 0 $full $full 0] {
            if {$axis eq "x"} {
                lappend pads [list [expr {$x0 - $low}] $y0 [expr {$x1 + $high}] $y1]
            } else {
                lappend pads [list $x0 [expr {$y0 - $low}] $x1 [expr {$y1 + $high}]]
            }
        }
    }
    set clashes {}
    set chosen {}
    foreach pad $pads {
        lassign $pad p0 q0 p1 q1
        set clash [met1_clash $net [expr {$x + $p0}] [expr {$y + $q0}] [expr {$x + $p1}] [expr {$y + $q1}]]
        if {$clash eq ""} {
            set chosen $pad
            break
        }
        lappend clashes $clash
    }
    # Where the reroute has put other met1 within spacing of every pad, only the via's li1 enclosure goes back, on the
    # pin's own li1: that restores every layer below mcon, and the net reaches the pin through its new via. On the
    # A0 final of 0885d4e the via at (621.690, 1226.210) on spare_177_low met core_read4 and u_regs/_0850_.
    if {$chosen eq ""} {
        set li1_box {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $li1} {
                set li1_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$li1_box eq ""} {
            error "the via at ($x, $y) on $name can't go back: met1 of [lsort -unique $clashes] within spacing of every pad, and $via_name has no li1 box"
        }
        set encoder [odb::new_dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $li1 ROUTED
        $encoder addPoint $x $y
        $encoder addRect {*}$li1_box
        $encoder end
        odb::delete_dbWireEncoder $encoder
        puts "ECO A1: li1 of via $x $y $via_name put back on $name, met1 of [lsort -unique $clashes] within spacing of every pad"
        incr restored
        continue
    }
    if {$chosen ne [lindex $pads 0]} {
        puts "ECO A1: via $x $y on $name takes pad [lsearch -exact $pads $chosen] of [llength $pads], clear of [lsort -unique $clashes]"
    }
    lassign $chosen x0 y0 x1 y1
    set encoder [odb::new_dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $li1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    $encoder addRect $x0 $y0 $x1 $y1
    $encoder end
    odb::delete_dbWireEncoder $encoder
    puts "ECO A1: via $x $y $via_name put back on $name"
    incr restored
}
progress "$restored dropped vias put back"

# Check antennas
# A repair would add diodes, so a violation is mended by a spare diode: each gate pin over a limit is noted, and the
# next attempt connects the free spare diode nearest to it (above), unless an earlier attempt gave it one already.
# On the last attempt, or where only such pins are left, the violations stay for sign-off to report.
set antennas [check_antennas -report_file $results/reports/eco_a1_antennas.rpt]
progress "$antennas antenna violations"
if {$antennas > 0} {
    set channel [open $results/reports/eco_a1_antennas.rpt]
    set net_name ""
    set pin_name ""
    set over {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin_name eq ""} {
                error "antenna report: a violation with no pin above it: $line"
            }
            set slash [string last / $pin_name]
            set entry [list [string range $pin_name 0 [expr {$slash - 1}]] [string range $pin_name [expr {$slash + 1}] end]]
            if {$entry ni $over} {
                lappend over $entry
            }
        }
    }
    close $channel
    if {[llength $over] == 0} {
        error "antenna check counted $antennas violations, and its report names no violated pin"
    }
    set fresh {}
    foreach entry $over {
        if {$entry ni $diode_pins} {
            lappend fresh $entry
        }
    }
    progress "pins over an antenna limit: $over; without a diode of an earlier attempt: $fresh"
    if {[llength $fresh] && $attempt < $attempt_limit} {
        set channel [open $diodes_file a]
        foreach entry $fresh {
            puts $channel $entry
        }
        close $channel
        progress "attempt [expr {$attempt + 1}] protects [llength $fresh] pins with spare diodes"
        exit 3
    }
}

# Add metal fill again by the kit's rules
density_fill -rules $::env(FILL_RULES)
progress "[llength [$block getFills]] fill shapes added"

check_cells_unchanged $places_before "after routing and fill"

# Write the database, the DEF and the netlist without the physical-only cells
write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[llength [$master getMTerms]] > 0 && [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v
progress "wrote $results/6_final.odb, .def and .v"
