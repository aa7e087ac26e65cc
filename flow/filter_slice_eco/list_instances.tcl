# Instance names and masters of one database, one a line
read_db $::env(LIST_DB)
set listing [open $::env(LIST_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
