# -----------------------------------------------------------------------------
# global_place.tcl  Skid enable copies beside their logic, then scan
# -----------------------------------------------------------------------------

# The placer drew each skid enable copy toward its clock gate in a west
# margin, 135 um from the logic that computes its input, and the input path
# from the document port then missed setup by 125.6 ps (top run 16). Each
# copy is put on the driver of its data input, so that the long wire lies on
# the side toward the gate, which has nearly a whole cycle.
set block [ord::get_db_block]
foreach window {north mid south} {
  set inst [$block findInst "u_doc_in/skid_enable_${window}_q\$_DFF_P_"]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "No skid enable register for the $window window."
  }
  set driver NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 942 "No driver on the data input of [$inst getName]."
  }
  $inst setLocation {*}[$driver getLocation]
  utl::info FLW 943 "[$inst getName] moved to [$driver getName]."
}

source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
