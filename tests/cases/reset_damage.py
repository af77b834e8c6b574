# RTL copy with one reset term removed, for the reset check

import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
folder = Path(sys.argv[1])
source = root / "rtl/tl1_bank_queue.sv"
term = "      entry_valid <= '0;\n"

# drop the reset of the queue's entry valid bits
text = source.read_text()
reset_branch = text.find("if (!bank_rst_n) begin\n" + term)
if reset_branch < 0:
    sys.exit("reset damage: the reset of entry_valid was not found")
position = text.index(term, reset_branch)
folder.mkdir(parents=True, exist_ok=True)
(folder / source.name).write_text(text[:position] + text[position + len(term):])
print(f"reset damage: {folder / source.name} has no reset of entry_valid")
