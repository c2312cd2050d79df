# Every flop becomes its sg13g2_sdfrbp twin of the same drive, keeping name, nets and place,
# with SCE on scan_en. SCD stays open until the chains are stitched by location after the
# first global placement. This runs before the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: the design has no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp_(\d+)$} $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dl[hl]|sdfbbp|sdfrbpq)} $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin in the sg13g2_sdfrbp family"
  }
}

foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set scan_master [$db findMaster [string map {sg13g2_dfrbp_ sg13g2_sdfrbp_} $master]]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin of $master"
  }
  set scan [odb::dbInst_create $block $scan_master $name.scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable_net
  if {[$inst isDoNotTouch]} {
    $scan setDoNotTouch 1
  }
  odb::dbInst_destroy $inst
  $scan rename $name
}
puts "scan swap: [llength $flops] flops now sg13g2_sdfrbp, scan enable on [llength [$enable_net getITerms]] pins"
