# Netlist copy without some output ports

lassign $argv source copy
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Take each port off the module header and declare it as a wire
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
  set found [regsub -all "(\[(,\]\\s*)\\\\?$port\\s*,\\s*" $header {\1} header]
  incr found [regsub -all ",\\s*\\\\?$port\\s*(\\))" $header {\1} header]
  if {$found != 1} {
    puts stderr "drop_ports: $port is not in the header of $source"
    exit 1
  }
  if {![regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "wire\\1$port;" body]} {
    puts stderr "drop_ports: $source declares no output $port"
    exit 1
  }
}

set file [open $copy w]
puts -nonewline $file "$header$body"
close $file
puts "drop_ports: $copy without $ports"
