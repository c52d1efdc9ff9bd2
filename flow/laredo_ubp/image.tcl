# Placed top picture

read_db $::env(TOP_RESULTS)/3_place.odb

# Show cells, macros and pins. The supply straps would cover them.
save_image -resolution 6 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
puts "image: $::env(IMAGE), [file size $::env(IMAGE)] bytes"
