# SI of flop BROKEN taken from the input of flop SKIPPED, caught by checks/scan_shift.sh --selftest
# The netlist is read twice, once for the SI net of SKIPPED and once to copy it with the edit.
function verilog_name(name) {
  gsub(/\\/, "", name)
  return name ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ ? name : "\\" name
}
BEGIN {
  skipped = verilog_name(ENVIRON["SKIPPED"])
  broken = verilog_name(ENVIRON["BROKEN"])
}
FNR == NR {
  if ($2 == skipped) inside = 1
  if (inside && match($0, /\.SI\([^)]*\)/)) { source = substr($0, RSTART, RLENGTH); inside = 0 }
  next
}
$2 == broken { inside = 1 }
inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, source); inside = 0; edited++ }
{ print }
END { if (edited != 1 || source == "") exit 1 }
