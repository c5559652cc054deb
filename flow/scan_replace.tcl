# ==============================================================================
# scan_replace.tcl    Flops swapped for their scan twins
# ==============================================================================

# Every flop becomes the scan flop of the same function and drive, with its
# scan enable on scan_en. Scan data pins stay open until scan_stitch.tcl links
# the chains after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]*)_(\d+)$} $name -> prefix kind drive]} continue
  # The SRAM port clock flops make clocks, and shift holds them at 0.
  if {[string match "*.u_port?_clock.u_flop" [$inst getName]]} continue

  set twin "NULL"
  foreach size [list $drive 1 2 4] {
    set twin [$db findMaster "${prefix}s${kind}_$size"]
    if {$twin ne "NULL"} break
  }
  if {$twin eq "NULL"} {
    utl::error FLW 922 "no scan twin for $name ([$inst getName])"
  }

  # The twin has two more pins, so a new instance takes the old one's place,
  # nets and name.
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${inst_name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 923 "$swapped flops replaced by scan flops"
