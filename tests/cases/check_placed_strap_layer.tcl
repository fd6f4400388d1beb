# A VDD strap on M7, above the partition's top layer
set net [[ord::get_db_block] findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] [um 20.0] [um 2.0] [um 20.5] [um 80.0] STRIPE
