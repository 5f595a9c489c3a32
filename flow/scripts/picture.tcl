# Placement picture, step 1: DEF for KLayout

read_db $::env(BUILD)/db/3_place.odb
write_def $::env(BUILD)/reports/place.def
puts "picture: $::env(BUILD)/reports/place.def"
