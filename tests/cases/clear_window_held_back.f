+case=clear_window_held_back
