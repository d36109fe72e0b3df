rtl/lib/reset_sync.sv
rtl/lib/sync_2ff.sv
rtl/top/cfg_ring.sv
tests/unit/top/tb_cfg_ring.sv
