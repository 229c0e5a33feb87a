# Layout picture of a level
# Run by make pictures: openroad -no_init -exit, with QT_QPA_PLATFORM=offscreen

read_db $::env(ODB)

# Draw from the GUI once it has the database
gui::show "save_image -width $::env(WIDTH) $::env(PNG)" false
