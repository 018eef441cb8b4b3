# Copies of count_copies in three regions, 8 tiles apart
import re

for copy in range(3):
    ctx.createRectangularRegion(f"copy_{copy}", 10 + 8 * copy, 10, 12 + 8 * copy, 12)

for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    match = re.match(r"count_copies\[(\d+)\]$", cell.ports["Q"].net.name)
    if match:
        ctx.constrainCellToRegion(name, f"copy_{int(match.group(1)) // 4}")
