lassign $argv source target instance

set in [open $source]
set text [read $in]
close $in

set pattern "(-\\s+[string map {. \\.} $instance]\\s+\\S+\\s+\\+\\s+(?:FIXED|PLACED|FIRM)\\s+\\(\\s*-?\\d+\\s+-?\\d+\\s*\\)\\s+)(\\S+)"
if {![regsub $pattern $text {\1W} text]} {
  error "no placed component $instance in $source"
}

set out [open $target w]
puts -nonewline $out $text
close $out
