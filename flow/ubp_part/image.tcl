# Placed partition picture

read_db $::env(PART_RESULTS)/3_place.odb

# Show the cells over the rails: hide Metal1 and the thick supply metals.
save_image -resolution 3.0 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE)
puts "image: $::env(IMAGE), [file size $::env(IMAGE)] bytes"
