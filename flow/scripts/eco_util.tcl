# ECO HELPERS
# Shared by the stages of the change that compare nets before and after.

# The sorted pins of a net, as INSTANCE/PIN; with with_ports 1 the block's
# ports on it too, by name
proc pins_of { net { with_ports 0 } } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if { $with_ports } {
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
  }
  return [lsort $pins]
}
