# Open a level's database with the slow corner's Liberty

source $::env(VHM_ROOT)/flow/lib/settings.tcl
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VHM_DB)
load_settings
