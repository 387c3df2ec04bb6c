[tasks]
kind
pdr
cover

[options]
kind: mode prove
kind: depth 4
pdr: mode prove
cover: mode cover
cover: depth 8
multiclock on
timeout 3600

[engines]
kind: smtbmc yices
pdr: abc pdr
cover: smtbmc yices

[script]
read_slang --top hn_csr hn_pkg.sv hn_sync.sv hn_clkgate.sv ICGx1_ASAP7_75t_R.v hn_csr.sv hn_csr_counters.sv
prep -top hn_csr

[files]
hn_pkg.sv ${ECO1_FORMAL_RTL}/hn_pkg.sv
hn_sync.sv ${ECO1_FORMAL_RTL}/hn_sync.sv
hn_clkgate.sv ${ECO1_FORMAL_RTL}/hn_clkgate.sv
hn_csr.sv ${ECO1_FORMAL_RTL}/hn_csr.sv
ICGx1_ASAP7_75t_R.v tests/models/ICGx1_ASAP7_75t_R.v
hn_csr_counters.sv eco/formal/hn_csr_counters.sv
