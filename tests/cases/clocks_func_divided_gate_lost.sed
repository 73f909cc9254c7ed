# bound through the divided port gates lost
/^set_max_delay .*-through \$divided_gates$/d
