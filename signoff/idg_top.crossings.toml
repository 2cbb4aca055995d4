# Clock crossings of idg_top

# Port handshake flops
# These flops take the raw NoC reset pin as their asynchronous clear, with no chain
# behind it. Release is safe because hold keeps D low until the synchronizer releases.
[[crossing]]
scheme = "other"
from = ["rst_noc_n"]
to = ["u_tin_port.tin_ready", "u_tout_port.tout_valid"]
modes = ["func"]
reason = "The pin clears tin_ready and tout_valid at once, and their D inputs stay low until the NoC reset synchronizer releases two edges later; the top bench fails if either is high within two NoC periods of the release."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
to = ["u_core_reset_sync.stage*", "u_noc_reset_sync.stage*"]
modes = ["func"]
reason = "Each reset pin asserts at once and is released through a reset synchronizer in its own domain."

# Reset pins seen in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_noc_n"]
to = ["u_core_reset_seen.stage1", "u_noc_reset_seen.stage1"]
modes = ["func"]
reason = "Each reset pin is synchronized into the other domain for assertion and release."

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_tin_fifo.wr_pointer_gray", "u_tin_fifo.rd_pointer_gray", "u_tout_fifo.wr_pointer_gray", "u_tout_fifo.rd_pointer_gray"]
reason = "The tile port FIFOs pass their pointers in Gray code, each bit through a two-flop synchronizer."

# FIFO hand-over flags
[[crossing]]
scheme = "synchroniser"
from = ["u_tin_fifo.wr_held", "u_tin_fifo.rd_held", "u_tout_fifo.wr_held", "u_tout_fifo.rd_held"]
reason = "A FIFO half clears its pointer only after the other half's held flag has come through a two-flop synchronizer."

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_tin_fifo.g_entry[*].u_entry.q"]
reason = "The core side takes a tin_ word only while the count from the synchronized write pointer is nonzero."

[[crossing]]
scheme = "qualified"
from = ["u_tout_fifo.g_entry[*].u_entry.q"]
reason = "The NoC side loads a tout_ word only while the count from the synchronized write pointer is nonzero."

# Scan mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_noc_n"]
modes = ["shift"]
reason = "In scan mode the reset synchronizers pass the pins straight through, so that the tester controls every reset."

# Scan inputs in functional use
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "With scan_en held low no register reads scan_in, so the functional mode does not time these pins. They are timed in scan shift."
