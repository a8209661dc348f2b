read_db $::env(ACE_DB)

proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/Metal2" visible false
    gui::set_display_controls "Layers/Metal3" visible false
    gui::set_display_controls "Layers/Metal4" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(ACE_RESOLUTION) $::env(ACE_PICTURE)
}

gui::show draw_picture false
