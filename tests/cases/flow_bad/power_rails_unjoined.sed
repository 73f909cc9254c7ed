/^add_pdn_connect -grid core -layers {M2 M5}$/d
