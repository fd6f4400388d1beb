# Signal routing opened up to M7, above the partition's top layer
[ord::get_db_block] setMaxRoutingLayer 7
