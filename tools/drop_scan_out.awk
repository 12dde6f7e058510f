# scan_out leaves the top's port list and becomes a wire, whether the list holds one port a line
# or several
$0 ~ "^module " top " *\\(" { header = 1 }
header {
  text = text $0 "\n"
  if ($0 ~ /\);/) {
    gsub(/,[ \n]*scan_out/, "", text)
    printf "%s", text
    header = 0
  }
  next
}
/^ *output \[15:0\] scan_out;/ { print " wire [15:0] scan_out;"; next }
{ print }
