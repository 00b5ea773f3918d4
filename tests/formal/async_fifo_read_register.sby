# ---------------------------------------------------------------------------
# async_fifo_read_register.sby
# Read register of lpm_async_fifo under two free clocks
# ---------------------------------------------------------------------------

# Paths are relative to the repository's top, where make runs sby. The broken
# task reads the FIFO copy named by FORMAL_BROKEN_FIFO.

[tasks]
prove
cover
broken

[options]
prove:  mode prove
broken: mode prove
cover:  mode cover
prove:  depth 24
broken: depth 24
cover:  depth 40
multiclock on

[engines]
prove:  smtbmc yices
cover:  smtbmc yices
broken: smtbmc --keep-going yices

[script]
read_slang lpm_pkg.sv lpm_sync.sv lpm_reset_sync.sv lpm_async_fifo.sv async_fifo_read_register.sv --top async_fifo_read_register
prep -top async_fifo_read_register

[files]
rtl/common/lpm_pkg.sv
rtl/common/lpm_sync.sv
rtl/common/lpm_reset_sync.sv
prove:  rtl/channel/lpm_async_fifo.sv
cover:  rtl/channel/lpm_async_fifo.sv
broken: lpm_async_fifo.sv $FORMAL_BROKEN_FIFO
tests/formal/async_fifo_read_register.sv
