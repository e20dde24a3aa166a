# First line of a written view

# The writer opens each file with a stamp of its own name and version, which
# the tools document lists already. We replace it with a line that names our
# target and script, so that a committed copy says how to remake it.
proc name_generator {path line} {
  set file [open $path r]
  set text [read $file]
  close $file
  regsub {^(#|/\*)[^\n]*generated-by:[^\n]*\n} $text {} text
  set file [open $path w]
  puts -nonewline $file "$line\n$text"
  close $file
}
