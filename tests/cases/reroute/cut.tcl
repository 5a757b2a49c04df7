# Planted fault: the wire of PLANT_NET is destroyed and nothing routes it again

read_db $::env(PLANT_DB_IN)
set net [[ord::get_db_block] findNet $::env(PLANT_NET)]
odb::dbWire_destroy [$net getWire]
write_db $::env(PLANT_DB_OUT)
