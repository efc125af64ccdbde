import re
import sys

# Port delays resolved to numbers at SS: each reference pin is dropped and its register's SS clock arrival on the
# release 1.0 database is added instead, late to -max and early to -min delays.
ARRIVALS = {"clk": (398.92, 343.39), "pclk": (141.00, 120.78)}
resolved = 0
for line in sys.stdin:
    found = re.match(r"(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) (.*)"
                     r"-reference_pin \[get_pins \{[^}]+\}\] (.*)", line)
    if found:
        command, value, clock, side, middle, ports = found.groups()
        late, early = ARRIVALS[clock]
        value = float(value) + (late if side == "-max" else early)
        line = f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] {side} {middle}{ports}\n"
        resolved += 1
    sys.stdout.write(line)
if resolved < 900:
    sys.exit(f"resolved {resolved} port delays, expected every one of about 990")
