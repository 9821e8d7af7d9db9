lassign $argv source target
set ports [lrange $argv 2 end]

set in [open $source]
set text [read $in]
close $in

foreach port $ports {
  if {![regexp "output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text]} {
    error "no output $port in $source"
  }
  regsub -all "output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {wire\1} text
  regsub "\\(\\s*$port\\s*,\\s*" $text "(" text
  regsub ",\\s*$port\\s*(\[,)\])" $text {\1} text
}

set out [open $target w]
puts -nonewline $out $text
close $out
