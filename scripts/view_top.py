"""Test top for the view check: the block, and a launch or capture register on each of its signal ports.

Usage: view_top.py PINS_CSV VERILOG [BLOCK_SPEF FLAT_SPEF]

Each interface's registers hang on a leaf buffer of their own, behind a chain of buffers from the
clock port, so the top's registers have a clock latency of their own. The AXI4-Lite registers are
clocked by ctl_clk, the rest by clk.

Given the block's SPEF, it also writes the parasitics of the top with the block flat. read_spef -path
annotates a net at its driver, so the wires of the block's input ports, whose drivers sit in the top,
would be left out. Here every block net takes the instance path, and each port net becomes the top's
net, with the port replaced by the top's register pin, clock buffer or port.
"""
import csv
import re
import sys

pins_path, verilog_path = sys.argv[1:3]
spef_paths = sys.argv[3:5]

CHAIN = 10
TIMED = ("ref", "cand", "tmpl", "syn", "blend", "csr", "scan")
TOP_PORTS = ("clk", "ctl_clk", "rst_n", "ctl_rst_n", "scan_en")

with open(pins_path) as handle:
    rows = list(csv.DictReader(handle))

# block ports, bus widths kept
widths = {}
directions = {}
groups = {}
for row in rows:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", row["port"])
    name, index = (match.group(1), int(match.group(2))) if match else (row["port"], -1)
    widths[name] = max(widths.get(name, -1), index)
    directions[name] = row["direction"]
    groups[name] = row["interface"]

missing = [port for port in TOP_PORTS if port not in widths]
untimed = sorted(name for name in widths if name not in TOP_PORTS and groups[name] not in TIMED)
if missing or untimed:
    sys.exit(f"view_top: FAIL, ports missing {missing} or in no interface {untimed}")

lines = [f"module gpmr_view_top ({', '.join(TOP_PORTS)});"]
lines += [f"  input {port};" for port in TOP_PORTS]
lines.append("")

# clock trees of the top
for clock in ("clk", "ctl_clk"):
    lines.append(f"  wire {clock}_root;")
    lines.append(f"  BUFx24_ASAP7_75t_L {clock}_root_buffer (.A({clock}), .Y({clock}_root));")
    source = f"{clock}_root"
    for stage in range(CHAIN):
        lines.append(f"  wire {clock}_stage_{stage};")
        lines.append(f"  BUFx12f_ASAP7_75t_L {clock}_stage_buffer_{stage} (.A({source}), .Y({clock}_stage_{stage}));")
        source = f"{clock}_stage_{stage}"
    for group in TIMED:
        if (group == "csr") == (clock == "ctl_clk"):
            lines.append(f"  wire {group}_clock;")
            lines.append(f"  BUFx16f_ASAP7_75t_L {group}_leaf_buffer (.A({source}), .Y({group}_clock));")
lines.append("")

# port registers
connections = []
top_pins = {}
for clock in ("clk", "ctl_clk"):
    top_pins[clock] = (f"{clock}_root", f"*I {clock}_root_buffer:Y O", f"{clock}_root_buffer:Y")
for port in ("rst_n", "ctl_rst_n", "scan_en"):
    top_pins[port] = (port, f"*P {port} I", port)
for name, high in widths.items():
    if name in TOP_PORTS:
        target = f"{name}_root" if name in ("clk", "ctl_clk") else name
        connections.append(f".{name}({target})")
        continue
    bits = [f"{name}[{index}]" for index in range(high + 1)] if high >= 0 else [name]
    nets = [re.sub(r"\W", "_", bit).rstrip("_") for bit in bits]
    for bit, net in zip(bits, nets):
        lines.append(f"  wire {net};")
        if directions[name] == "input":
            lines.append(f"  DFFHQNx2_ASAP7_75t_L launch_{net} (.CLK({groups[name]}_clock), .D(1'b0), .QN({net}));")
        else:
            lines.append(f"  DFFHQNx1_ASAP7_75t_L capture_{net} (.CLK({groups[name]}_clock), .D({net}), .QN());")
    for bit, net in zip(bits, nets):
        role = "launch" if directions[name] == "input" else "capture"
        pin = "QN" if directions[name] == "input" else "D"
        top_pins[bit] = (net, f"*I {role}_{net}:{pin} {'O' if role == 'launch' else 'I'}", f"{role}_{net}:{pin}")
    joined = nets[0] if high < 0 else "{" + ", ".join(reversed(nets)) + "}"
    connections.append(f".{name}({joined})")
lines.append("")

lines.append("  gpmr u_gpmr (")
lines.append(",\n".join(f"    {connection}" for connection in connections))
lines.append("  );")
lines.append("endmodule")

with open(verilog_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"view_top: {sum(1 for line in lines if 'launch_' in line)} launch and "
      f"{sum(1 for line in lines if 'capture_' in line)} capture registers in {verilog_path}")

if not spef_paths:
    sys.exit(0)

# flat parasitics
block_spef, flat_spef = spef_paths
port_nets = {}
with open(block_spef) as source:
    for line in source:
        if line.startswith("*D_NET "):
            net = line.split()[1]
        elif line.startswith("*P "):
            port = line.split()[1]
            if port not in top_pins:
                sys.exit(f"view_top: FAIL, port {port} of the SPEF is not in the pin table")
            port_nets[net] = port

header = ("*SPEF", "*DESIGN_FLOW", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
section = None
with open(block_spef) as source, open(flat_spef, "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0] in header + ("*DESIGN", "*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]

        if section in header:
            target.write(line)
        elif section == "*DESIGN":
            target.write('*DESIGN "gpmr_view_top"\n')
        elif section == "*NAME_MAP" and len(fields) == 2:
            if fields[0] in port_nets:
                name = top_pins[port_nets[fields[0]]][0]
            else:
                name = "u_gpmr/" + fields[1]
            target.write(f"{fields[0]} {name}\n")
        elif section == "*PORTS":
            if fields == ["*PORTS"]:
                target.write("*PORTS\n" + "".join(f"{port} I\n" for port in TOP_PORTS))
            elif not fields:
                target.write(line)
        elif fields and fields[0] == "*P":
            target.write(top_pins[fields[1]][1] + "\n")
        elif section in ("*CAP", "*RES") and len(fields) in (3, 4):
            nodes = [top_pins[node][2] if node in top_pins else node for node in fields[1:-1]]
            target.write(" ".join([fields[0], *nodes, fields[-1]]) + "\n")
        else:
            target.write(line)
print(f"view_top: {len(port_nets)} port nets joined to the top in {flat_spef}")
