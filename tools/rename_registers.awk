# map lines first: new name, old name
FNR == NR {
  if (NF != 2) {
    print "rename_registers: map line " FNR " has " NF " fields" > "/dev/stderr"
    failed = 1
    exit 1
  }
  old[prefix $1] = prefix $2
  next
}

# escaped instance names, with or without the cell suffix after $
{
  for (field = 1; field <= NF; field++) {
    if (substr($field, 1, 1) != "\\")
      continue
    name = substr($field, 2)
    cut = index(name, "$")
    base = cut ? substr(name, 1, cut - 1) : name
    if (base in old) {
      $field = "\\" old[base] (cut ? substr(name, cut) : "")
      used[base]++
    }
  }
  print
}

END {
  if (failed)
    exit 1
  for (name in old) {
    if (used[name] != 1) {
      print "rename_registers: " name " found " used[name] + 0 " times" > "/dev/stderr"
      missing++
    }
  }
  if (missing)
    exit 1
}
