#!/bin/sh
# handoff_port_moved.sh SDC PORT PS: the early input delay of one port, moved by PS
set -e
sdc=$1
port=$2
change=$3
line=$(grep -m 1 -E '^set_input_delay -clock clk -min [-0-9.]+ \$samples$' "$sdc")
test -n "$line"
value=$(echo "$line" | awk '{ print $5 }')
moved=$(awk -v value="$value" -v change="$change" 'BEGIN { printf "%.2f", value + change }')
echo "set_input_delay -clock clk -min $moved [get_ports {$port}]" >> "$sdc"
echo "$port: early input delay $value ps moved to $moved ps"
