# ----------------------------------------------------------------------------
# make_case_odb.tcl : database from a small case DEF
# ----------------------------------------------------------------------------

# CASE_DEF and CASE_ODB name the input and output. The LEFs come from
# PLATFORM_DIR, or from the platform built under build/ by default.
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [file normalize [file join [file dirname [info script]] ../../build/platform/asap7]]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_64x20.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
exit
