/^set north_outputs /s/ cpl_\*}/}/
