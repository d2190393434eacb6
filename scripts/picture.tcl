# Layout picture of a routed database, as the final report draws it:
#   PICTURE_ODB=build/context_engine/routed.odb PICTURE_OUT=runs/NAME.png \
#     QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl
read_db $::env(PICTURE_ODB)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} $::env(PICTURE_OUT)
