# First setup arc of the file removed
/^      timing() {$/ {
  :group
  N
  /\n      }$/!b group
  /timing_type : setup_rising;/ {
    x
    /removed/ {
      x
      b
    }
    s/.*/removed/
    x
    d
  }
}
