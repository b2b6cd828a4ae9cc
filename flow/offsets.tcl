# scheduled clock offsets of the SRAM clock pins, in ps, against the mean clk_core arrival at the registers
# An offset moves slack from one half of a group's paths to the other, by the worst placed slack into and out
# of the group at SS. It brings the weaker half to 60 ps, the margin kept for the tree and the wires, where
# the other half can spare that, and otherwise makes the halves equal. TT and FF take 0.74 and 0.57 of the SS
# value, the ratio of a buffer's delay at those corners to SS, because the offset is made of buffer delay.
set clock_offsets {
    pointer {
        sinks {{g_bank\[\d+\]\.u_bank\.u_sram_pointer\.u_macro} clk}
        inputs {addr_in* ce_in we_in wd_in*}
        outputs {rd_out*}
        ss 5 tt 4 ff 3
        reason "pointer chase: the pick and address mux into the SRAM against the bank mux back to the head registers"
    }
    flit {
        sinks {{g_bank\[\d+\]\.u_bank\.u_sram_flit\.u_macro} clk}
        inputs {addr_in* ce_in we_in wd_in*}
        outputs {rd_out*}
        ss -45 tt -33 ff -26
        reason "read data from the bank rows through the 8-way mux to the dequeue registers"
    }
    reorder_read {
        sinks {{g_link\[\d+\]\.u_link\.u_reorder\.u_sram_(low|high)\.u_macro} rclk}
        inputs {raddr_in* ren_in}
        outputs {rdata_out*}
        ss 0 tt 0 ff 0
        reason "read data to the egress FIFO write register, which has slack enough at no offset"
    }
    reorder_write {
        sinks {{g_link\[\d+\]\.u_link\.u_reorder\.u_sram_(low|high)\.u_macro} wclk}
        inputs {waddr_in* wdata_in* wmask_in* wen_in}
        outputs {}
        ss 0 tt 0 ff 0
        reason "write port alone, whose setup is left to repair, because a late clock would cost hold on every write input"
    }
}

proc offset_sink_pins {sinks} {
    lassign $sinks pattern pin_name
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [string map {\\ ""} [$inst getName]]]} {
            lappend pins [$inst getName]/$pin_name
        }
    }
    return $pins
}
