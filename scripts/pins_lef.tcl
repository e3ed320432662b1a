# Abstract LEF of a database's outline and pins, for the pin comparison before routing

foreach name {PINS_DB PINS_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  input $name is not given"
    exit 1
  }
}
read_db $::env(PINS_DB)
write_abstract_lef $::env(PINS_LEF)
