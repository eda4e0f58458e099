# Copy of the routed base with one spare gate input left floating

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

lassign [split $::env(SPARE_PIN) /] name pin
set inst [$block findInst $name]
if {$inst eq "NULL"} { error "no spare $name" }
set iterm [$inst findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$::env(SPARE_PIN) is not connected" }
set net [$iterm getNet]

# The spare and its tie net both refuse changes, so each is released for the cut and kept again
# after it. The copy then differs from the base in this one connection.
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "floating: $::env(SPARE_PIN), cut from [$net getName]"

write_db $::env(OUTPUT_DB)
