# DEF export

read_db $::env(MRB_ODB)
write_def $::env(MRB_DEF)
puts "export: wrote $::env(MRB_DEF)"
