# expect: FAIL layers
# a supply strap one layer above the level's top supply layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set limits [read [open signoff/$level.limits.toml]]
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> supply
set above [$tech findRoutingLayer [expr {[[$tech findLayer $supply] getRoutingLevel] + 1}]]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $above 0 0 2000 200 STRIPE
