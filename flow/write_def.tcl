# Write a DEF of a stage's database for the layout picture
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
