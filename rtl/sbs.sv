module sbs
  import sbs_pkg::*;
(
  // links, clk_link
  input  logic                     link0_rx_valid,
  input  logic [FLIT_BITS-1:0]     link0_rx_data,
  input  logic [SIDE_BITS-1:0]     link0_rx_side,
  output logic                     link0_rx_credit,
  output logic                     link0_tx_valid,
  output logic [FLIT_BITS-1:0]     link0_tx_data,
  output logic [SIDE_BITS-1:0]     link0_tx_side,
  input  logic                     link0_tx_credit,
  input  logic                     link1_rx_valid,
  input  logic [FLIT_BITS-1:0]     link1_rx_data,
  input  logic [SIDE_BITS-1:0]     link1_rx_side,
  output logic                     link1_rx_credit,
  output logic                     link1_tx_valid,
  output logic [FLIT_BITS-1:0]     link1_tx_data,
  output logic [SIDE_BITS-1:0]     link1_tx_side,
  input  logic                     link1_tx_credit,
  input  logic                     link2_rx_valid,
  input  logic [FLIT_BITS-1:0]     link2_rx_data,
  input  logic [SIDE_BITS-1:0]     link2_rx_side,
  output logic                     link2_rx_credit,
  output logic                     link2_tx_valid,
  output logic [FLIT_BITS-1:0]     link2_tx_data,
  output logic [SIDE_BITS-1:0]     link2_tx_side,
  input  logic                     link2_tx_credit,
  input  logic                     link3_rx_valid,
  input  logic [FLIT_BITS-1:0]     link3_rx_data,
  input  logic [SIDE_BITS-1:0]     link3_rx_side,
  output logic                     link3_rx_credit,
  output logic                     link3_tx_valid,
  output logic [FLIT_BITS-1:0]     link3_tx_data,
  output logic [SIDE_BITS-1:0]     link3_tx_side,
  input  logic                     link3_tx_credit,

  // vaults, clk_core
  output logic                     vault0_req_valid,
  output logic [FLIT_BITS-1:0]     vault0_req_data,
  output logic [PORT_TAG_BITS-1:0] vault0_req_tag,
  output logic                     vault0_req_last,
  input  logic                     vault0_req_ready,
  input  logic                     vault0_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault0_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault0_rsp_tag,
  input  logic                     vault0_rsp_last,
  output logic                     vault0_rsp_ready,
  output logic                     vault1_req_valid,
  output logic [FLIT_BITS-1:0]     vault1_req_data,
  output logic [PORT_TAG_BITS-1:0] vault1_req_tag,
  output logic                     vault1_req_last,
  input  logic                     vault1_req_ready,
  input  logic                     vault1_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault1_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault1_rsp_tag,
  input  logic                     vault1_rsp_last,
  output logic                     vault1_rsp_ready,
  output logic                     vault2_req_valid,
  output logic [FLIT_BITS-1:0]     vault2_req_data,
  output logic [PORT_TAG_BITS-1:0] vault2_req_tag,
  output logic                     vault2_req_last,
  input  logic                     vault2_req_ready,
  input  logic                     vault2_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault2_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault2_rsp_tag,
  input  logic                     vault2_rsp_last,
  output logic                     vault2_rsp_ready,
  output logic                     vault3_req_valid,
  output logic [FLIT_BITS-1:0]     vault3_req_data,
  output logic [PORT_TAG_BITS-1:0] vault3_req_tag,
  output logic                     vault3_req_last,
  input  logic                     vault3_req_ready,
  input  logic                     vault3_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault3_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault3_rsp_tag,
  input  logic                     vault3_rsp_last,
  output logic                     vault3_rsp_ready,
  output logic                     vault4_req_valid,
  output logic [FLIT_BITS-1:0]     vault4_req_data,
  output logic [PORT_TAG_BITS-1:0] vault4_req_tag,
  output logic                     vault4_req_last,
  input  logic                     vault4_req_ready,
  input  logic                     vault4_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault4_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault4_rsp_tag,
  input  logic                     vault4_rsp_last,
  output logic                     vault4_rsp_ready,
  output logic                     vault5_req_valid,
  output logic [FLIT_BITS-1:0]     vault5_req_data,
  output logic [PORT_TAG_BITS-1:0] vault5_req_tag,
  output logic                     vault5_req_last,
  input  logic                     vault5_req_ready,
  input  logic                     vault5_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault5_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault5_rsp_tag,
  input  logic                     vault5_rsp_last,
  output logic                     vault5_rsp_ready,
  output logic                     vault6_req_valid,
  output logic [FLIT_BITS-1:0]     vault6_req_data,
  output logic [PORT_TAG_BITS-1:0] vault6_req_tag,
  output logic                     vault6_req_last,
  input  logic                     vault6_req_ready,
  input  logic                     vault6_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault6_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault6_rsp_tag,
  input  logic                     vault6_rsp_last,
  output logic                     vault6_rsp_ready,
  output logic                     vault7_req_valid,
  output logic [FLIT_BITS-1:0]     vault7_req_data,
  output logic [PORT_TAG_BITS-1:0] vault7_req_tag,
  output logic                     vault7_req_last,
  input  logic                     vault7_req_ready,
  input  logic                     vault7_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault7_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault7_rsp_tag,
  input  logic                     vault7_rsp_last,
  output logic                     vault7_rsp_ready,
  output logic                     vault8_req_valid,
  output logic [FLIT_BITS-1:0]     vault8_req_data,
  output logic [PORT_TAG_BITS-1:0] vault8_req_tag,
  output logic                     vault8_req_last,
  input  logic                     vault8_req_ready,
  input  logic                     vault8_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault8_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault8_rsp_tag,
  input  logic                     vault8_rsp_last,
  output logic                     vault8_rsp_ready,
  output logic                     vault9_req_valid,
  output logic [FLIT_BITS-1:0]     vault9_req_data,
  output logic [PORT_TAG_BITS-1:0] vault9_req_tag,
  output logic                     vault9_req_last,
  input  logic                     vault9_req_ready,
  input  logic                     vault9_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault9_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault9_rsp_tag,
  input  logic                     vault9_rsp_last,
  output logic                     vault9_rsp_ready,
  output logic                     vault10_req_valid,
  output logic [FLIT_BITS-1:0]     vault10_req_data,
  output logic [PORT_TAG_BITS-1:0] vault10_req_tag,
  output logic                     vault10_req_last,
  input  logic                     vault10_req_ready,
  input  logic                     vault10_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault10_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault10_rsp_tag,
  input  logic                     vault10_rsp_last,
  output logic                     vault10_rsp_ready,
  output logic                     vault11_req_valid,
  output logic [FLIT_BITS-1:0]     vault11_req_data,
  output logic [PORT_TAG_BITS-1:0] vault11_req_tag,
  output logic                     vault11_req_last,
  input  logic                     vault11_req_ready,
  input  logic                     vault11_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault11_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault11_rsp_tag,
  input  logic                     vault11_rsp_last,
  output logic                     vault11_rsp_ready,
  output logic                     vault12_req_valid,
  output logic [FLIT_BITS-1:0]     vault12_req_data,
  output logic [PORT_TAG_BITS-1:0] vault12_req_tag,
  output logic                     vault12_req_last,
  input  logic                     vault12_req_ready,
  input  logic                     vault12_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault12_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault12_rsp_tag,
  input  logic                     vault12_rsp_last,
  output logic                     vault12_rsp_ready,
  output logic                     vault13_req_valid,
  output logic [FLIT_BITS-1:0]     vault13_req_data,
  output logic [PORT_TAG_BITS-1:0] vault13_req_tag,
  output logic                     vault13_req_last,
  input  logic                     vault13_req_ready,
  input  logic                     vault13_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault13_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault13_rsp_tag,
  input  logic                     vault13_rsp_last,
  output logic                     vault13_rsp_ready,
  output logic                     vault14_req_valid,
  output logic [FLIT_BITS-1:0]     vault14_req_data,
  output logic [PORT_TAG_BITS-1:0] vault14_req_tag,
  output logic                     vault14_req_last,
  input  logic                     vault14_req_ready,
  input  logic                     vault14_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault14_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault14_rsp_tag,
  input  logic                     vault14_rsp_last,
  output logic                     vault14_rsp_ready,
  output logic                     vault15_req_valid,
  output logic [FLIT_BITS-1:0]     vault15_req_data,
  output logic [PORT_TAG_BITS-1:0] vault15_req_tag,
  output logic                     vault15_req_last,
  input  logic                     vault15_req_ready,
  input  logic                     vault15_rsp_valid,
  input  logic [FLIT_BITS-1:0]     vault15_rsp_data,
  input  logic [PORT_TAG_BITS-1:0] vault15_rsp_tag,
  input  logic                     vault15_rsp_last,
  output logic                     vault15_rsp_ready,

  // register port, clk_reg
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // clocks, resets and test
  input  logic                     clk_core,
  input  logic                     clk_link,
  input  logic                     clk_reg,
  input  logic                     clk_shift,
  input  logic                     rst_core_n,
  input  logic                     rst_link_n,
  input  logic                     rst_reg_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                                            clk_core_root;
  logic                                            clk_link_root;
  logic                                            clk_reg_root;
  logic                                            core_rst_n;
  logic                                            link_rst_n;
  logic                                            reg_rst_n;
  logic                                            reg_core_rst_n;

  logic [LINKS-1:0]                                rx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]                 rx_data;
  logic [LINKS-1:0][SIDE_BITS-1:0]                 rx_side;
  logic [LINKS-1:0]                                rx_credit;
  logic [LINKS-1:0]                                tx_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]                 tx_data;
  logic [LINKS-1:0][SIDE_BITS-1:0]                 tx_side;
  logic [LINKS-1:0]                                tx_credit;

  logic [VAULTS-1:0]                               vault_req_valid;
  logic [VAULTS-1:0][FLIT_BITS-1:0]                vault_req_data;
  logic [VAULTS-1:0][PORT_TAG_BITS-1:0]            vault_req_tag;
  logic [VAULTS-1:0]                               vault_req_last;
  logic [VAULTS-1:0]                               vault_req_ready;
  logic [VAULTS-1:0]                               vault_rsp_valid;
  logic [VAULTS-1:0][FLIT_BITS-1:0]                vault_rsp_data;
  logic [VAULTS-1:0][PORT_TAG_BITS-1:0]            vault_rsp_tag;
  logic [VAULTS-1:0]                               vault_rsp_last;
  logic [VAULTS-1:0]                               vault_rsp_ready;

  // registers and status
  logic [4:0]                                      vault_shift;
  logic [LINKS-1:0][5:0]                           tag_limit;
  logic [LINKS-1:0]                                parity_error;
  logic [LINKS-1:0]                                length_error;
  logic [LINKS-1:0]                                unexpected_response;
  logic [LINKS-1:0]                                link_overflow;
  logic [LINKS-1:0]                                link_ready;
  logic [BANKS-1:0]                                pointer_parity_error;

  // link request and response streams
  logic [LINKS-1:0]                                req_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]                 req_data;
  logic [LINKS-1:0]                                req_last;
  logic [LINKS-1:0]                                req_header;
  logic [LINKS-1:0][VAULT_BITS-1:0]                req_vault;
  logic [LINKS-1:0][TAG_BITS-1:0]                  req_tag;
  logic [LINKS-1:0]                                req_ready;
  logic [LINKS-1:0]                                link_rsp_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]                 link_rsp_data;
  logic [LINKS-1:0][TAG_BITS-1:0]                  link_rsp_tag;
  logic [LINKS-1:0]                                link_rsp_last;

  // shared buffer
  logic [VAULTS-1:0][BANKS-1:0]                    tail_bank;
  logic [VAULTS-1:0][INDEX_BITS-1:0]               tail_index;
  logic [LINKS-1:0]                                grant;
  logic [LINKS-1:0][VAULTS-1:0]                    grant_vault;
  logic [LINKS-1:0][BANKS-1:0]                     grant_next_bank;
  logic [BANKS-1:0][LINKS-1:0]                     prefetch_valid;
  logic [BANKS-1:0][LINKS-1:0][INDEX_BITS-1:0]     prefetch_index;
  logic [BANKS-1:0][LINKS-1:0]                     prefetch_pop;
  logic [LINKS-1:0]                                write_valid;
  logic [LINKS-1:0][VAULTS-1:0]                    write_vault;
  logic [LINKS-1:0][INDEX_BITS-1:0]                write_next_index;
  logic [BANKS-1:0]                                write_bank_mask;
  logic [BANKS-1:0][INDEX_BITS-1:0]                bank_write_index;
  logic [BANKS-1:0][POINTER_BITS-1:0]              bank_write_word;
  logic [BANKS-1:0][FLIT_BITS-1:0]                 bank_write_data;
  logic [BANKS-1:0]                                read_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]                read_index;
  logic [BANKS-1:0][INDEX_BITS-1:0]                flit_read_index;
  logic [BANKS-1:0][POINTER_BITS-1:0]              pointer_rdata;
  logic [BANKS-1:0][FLIT_BITS-1:0]                 flit_rdata;
  logic [VAULTS-1:0]                               nonempty;
  logic [VAULTS-1:0]                               deep;
  logic [VAULTS-1:0][BANKS-1:0]                    head_bank;
  logic [VAULTS-1:0][INDEX_BITS-1:0]               head_index;
  logic [VAULTS-1:0]                               dequeued;
  logic [BANKS-1:0]                                read_cancel;

  // dequeue lanes and staging
  logic [1:0][VAULTS/2-1:0][DEQUEUE_LANES-1:0]      lane_hit;
  logic [1:0][DEQUEUE_LANES-1:0][FLIT_BITS-1:0]     lane_data;
  logic [1:0][DEQUEUE_LANES-1:0][PORT_TAG_BITS-1:0]  lane_tag;
  logic [1:0][DEQUEUE_LANES-1:0]                    lane_last;
  logic [VAULTS-1:0]                               credit_return;

  // link ports as arrays
  assign rx_valid[0] = link0_rx_valid;
  assign rx_data[0] = link0_rx_data;
  assign rx_side[0] = link0_rx_side;
  assign link0_rx_credit = rx_credit[0];
  assign link0_tx_valid = tx_valid[0];
  assign link0_tx_data = tx_data[0];
  assign link0_tx_side = tx_side[0];
  assign tx_credit[0] = link0_tx_credit;

  assign rx_valid[1] = link1_rx_valid;
  assign rx_data[1] = link1_rx_data;
  assign rx_side[1] = link1_rx_side;
  assign link1_rx_credit = rx_credit[1];
  assign link1_tx_valid = tx_valid[1];
  assign link1_tx_data = tx_data[1];
  assign link1_tx_side = tx_side[1];
  assign tx_credit[1] = link1_tx_credit;

  assign rx_valid[2] = link2_rx_valid;
  assign rx_data[2] = link2_rx_data;
  assign rx_side[2] = link2_rx_side;
  assign link2_rx_credit = rx_credit[2];
  assign link2_tx_valid = tx_valid[2];
  assign link2_tx_data = tx_data[2];
  assign link2_tx_side = tx_side[2];
  assign tx_credit[2] = link2_tx_credit;

  assign rx_valid[3] = link3_rx_valid;
  assign rx_data[3] = link3_rx_data;
  assign rx_side[3] = link3_rx_side;
  assign link3_rx_credit = rx_credit[3];
  assign link3_tx_valid = tx_valid[3];
  assign link3_tx_data = tx_data[3];
  assign link3_tx_side = tx_side[3];
  assign tx_credit[3] = link3_tx_credit;

  // vault ports as arrays
  assign vault0_req_valid = vault_req_valid[0];
  assign vault0_req_data = vault_req_data[0];
  assign vault0_req_tag = vault_req_tag[0];
  assign vault0_req_last = vault_req_last[0];
  assign vault_req_ready[0] = vault0_req_ready;
  assign vault_rsp_valid[0] = vault0_rsp_valid;
  assign vault_rsp_data[0] = vault0_rsp_data;
  assign vault_rsp_tag[0] = vault0_rsp_tag;
  assign vault_rsp_last[0] = vault0_rsp_last;
  assign vault0_rsp_ready = vault_rsp_ready[0];

  assign vault1_req_valid = vault_req_valid[1];
  assign vault1_req_data = vault_req_data[1];
  assign vault1_req_tag = vault_req_tag[1];
  assign vault1_req_last = vault_req_last[1];
  assign vault_req_ready[1] = vault1_req_ready;
  assign vault_rsp_valid[1] = vault1_rsp_valid;
  assign vault_rsp_data[1] = vault1_rsp_data;
  assign vault_rsp_tag[1] = vault1_rsp_tag;
  assign vault_rsp_last[1] = vault1_rsp_last;
  assign vault1_rsp_ready = vault_rsp_ready[1];

  assign vault2_req_valid = vault_req_valid[2];
  assign vault2_req_data = vault_req_data[2];
  assign vault2_req_tag = vault_req_tag[2];
  assign vault2_req_last = vault_req_last[2];
  assign vault_req_ready[2] = vault2_req_ready;
  assign vault_rsp_valid[2] = vault2_rsp_valid;
  assign vault_rsp_data[2] = vault2_rsp_data;
  assign vault_rsp_tag[2] = vault2_rsp_tag;
  assign vault_rsp_last[2] = vault2_rsp_last;
  assign vault2_rsp_ready = vault_rsp_ready[2];

  assign vault3_req_valid = vault_req_valid[3];
  assign vault3_req_data = vault_req_data[3];
  assign vault3_req_tag = vault_req_tag[3];
  assign vault3_req_last = vault_req_last[3];
  assign vault_req_ready[3] = vault3_req_ready;
  assign vault_rsp_valid[3] = vault3_rsp_valid;
  assign vault_rsp_data[3] = vault3_rsp_data;
  assign vault_rsp_tag[3] = vault3_rsp_tag;
  assign vault_rsp_last[3] = vault3_rsp_last;
  assign vault3_rsp_ready = vault_rsp_ready[3];

  assign vault4_req_valid = vault_req_valid[4];
  assign vault4_req_data = vault_req_data[4];
  assign vault4_req_tag = vault_req_tag[4];
  assign vault4_req_last = vault_req_last[4];
  assign vault_req_ready[4] = vault4_req_ready;
  assign vault_rsp_valid[4] = vault4_rsp_valid;
  assign vault_rsp_data[4] = vault4_rsp_data;
  assign vault_rsp_tag[4] = vault4_rsp_tag;
  assign vault_rsp_last[4] = vault4_rsp_last;
  assign vault4_rsp_ready = vault_rsp_ready[4];

  assign vault5_req_valid = vault_req_valid[5];
  assign vault5_req_data = vault_req_data[5];
  assign vault5_req_tag = vault_req_tag[5];
  assign vault5_req_last = vault_req_last[5];
  assign vault_req_ready[5] = vault5_req_ready;
  assign vault_rsp_valid[5] = vault5_rsp_valid;
  assign vault_rsp_data[5] = vault5_rsp_data;
  assign vault_rsp_tag[5] = vault5_rsp_tag;
  assign vault_rsp_last[5] = vault5_rsp_last;
  assign vault5_rsp_ready = vault_rsp_ready[5];

  assign vault6_req_valid = vault_req_valid[6];
  assign vault6_req_data = vault_req_data[6];
  assign vault6_req_tag = vault_req_tag[6];
  assign vault6_req_last = vault_req_last[6];
  assign vault_req_ready[6] = vault6_req_ready;
  assign vault_rsp_valid[6] = vault6_rsp_valid;
  assign vault_rsp_data[6] = vault6_rsp_data;
  assign vault_rsp_tag[6] = vault6_rsp_tag;
  assign vault_rsp_last[6] = vault6_rsp_last;
  assign vault6_rsp_ready = vault_rsp_ready[6];

  assign vault7_req_valid = vault_req_valid[7];
  assign vault7_req_data = vault_req_data[7];
  assign vault7_req_tag = vault_req_tag[7];
  assign vault7_req_last = vault_req_last[7];
  assign vault_req_ready[7] = vault7_req_ready;
  assign vault_rsp_valid[7] = vault7_rsp_valid;
  assign vault_rsp_data[7] = vault7_rsp_data;
  assign vault_rsp_tag[7] = vault7_rsp_tag;
  assign vault_rsp_last[7] = vault7_rsp_last;
  assign vault7_rsp_ready = vault_rsp_ready[7];

  assign vault8_req_valid = vault_req_valid[8];
  assign vault8_req_data = vault_req_data[8];
  assign vault8_req_tag = vault_req_tag[8];
  assign vault8_req_last = vault_req_last[8];
  assign vault_req_ready[8] = vault8_req_ready;
  assign vault_rsp_valid[8] = vault8_rsp_valid;
  assign vault_rsp_data[8] = vault8_rsp_data;
  assign vault_rsp_tag[8] = vault8_rsp_tag;
  assign vault_rsp_last[8] = vault8_rsp_last;
  assign vault8_rsp_ready = vault_rsp_ready[8];

  assign vault9_req_valid = vault_req_valid[9];
  assign vault9_req_data = vault_req_data[9];
  assign vault9_req_tag = vault_req_tag[9];
  assign vault9_req_last = vault_req_last[9];
  assign vault_req_ready[9] = vault9_req_ready;
  assign vault_rsp_valid[9] = vault9_rsp_valid;
  assign vault_rsp_data[9] = vault9_rsp_data;
  assign vault_rsp_tag[9] = vault9_rsp_tag;
  assign vault_rsp_last[9] = vault9_rsp_last;
  assign vault9_rsp_ready = vault_rsp_ready[9];

  assign vault10_req_valid = vault_req_valid[10];
  assign vault10_req_data = vault_req_data[10];
  assign vault10_req_tag = vault_req_tag[10];
  assign vault10_req_last = vault_req_last[10];
  assign vault_req_ready[10] = vault10_req_ready;
  assign vault_rsp_valid[10] = vault10_rsp_valid;
  assign vault_rsp_data[10] = vault10_rsp_data;
  assign vault_rsp_tag[10] = vault10_rsp_tag;
  assign vault_rsp_last[10] = vault10_rsp_last;
  assign vault10_rsp_ready = vault_rsp_ready[10];

  assign vault11_req_valid = vault_req_valid[11];
  assign vault11_req_data = vault_req_data[11];
  assign vault11_req_tag = vault_req_tag[11];
  assign vault11_req_last = vault_req_last[11];
  assign vault_req_ready[11] = vault11_req_ready;
  assign vault_rsp_valid[11] = vault11_rsp_valid;
  assign vault_rsp_data[11] = vault11_rsp_data;
  assign vault_rsp_tag[11] = vault11_rsp_tag;
  assign vault_rsp_last[11] = vault11_rsp_last;
  assign vault11_rsp_ready = vault_rsp_ready[11];

  assign vault12_req_valid = vault_req_valid[12];
  assign vault12_req_data = vault_req_data[12];
  assign vault12_req_tag = vault_req_tag[12];
  assign vault12_req_last = vault_req_last[12];
  assign vault_req_ready[12] = vault12_req_ready;
  assign vault_rsp_valid[12] = vault12_rsp_valid;
  assign vault_rsp_data[12] = vault12_rsp_data;
  assign vault_rsp_tag[12] = vault12_rsp_tag;
  assign vault_rsp_last[12] = vault12_rsp_last;
  assign vault12_rsp_ready = vault_rsp_ready[12];

  assign vault13_req_valid = vault_req_valid[13];
  assign vault13_req_data = vault_req_data[13];
  assign vault13_req_tag = vault_req_tag[13];
  assign vault13_req_last = vault_req_last[13];
  assign vault_req_ready[13] = vault13_req_ready;
  assign vault_rsp_valid[13] = vault13_rsp_valid;
  assign vault_rsp_data[13] = vault13_rsp_data;
  assign vault_rsp_tag[13] = vault13_rsp_tag;
  assign vault_rsp_last[13] = vault13_rsp_last;
  assign vault13_rsp_ready = vault_rsp_ready[13];

  assign vault14_req_valid = vault_req_valid[14];
  assign vault14_req_data = vault_req_data[14];
  assign vault14_req_tag = vault_req_tag[14];
  assign vault14_req_last = vault_req_last[14];
  assign vault_req_ready[14] = vault14_req_ready;
  assign vault_rsp_valid[14] = vault14_rsp_valid;
  assign vault_rsp_data[14] = vault14_rsp_data;
  assign vault_rsp_tag[14] = vault14_rsp_tag;
  assign vault_rsp_last[14] = vault14_rsp_last;
  assign vault14_rsp_ready = vault_rsp_ready[14];

  assign vault15_req_valid = vault_req_valid[15];
  assign vault15_req_data = vault_req_data[15];
  assign vault15_req_tag = vault_req_tag[15];
  assign vault15_req_last = vault_req_last[15];
  assign vault_req_ready[15] = vault15_req_ready;
  assign vault_rsp_valid[15] = vault15_rsp_valid;
  assign vault_rsp_data[15] = vault15_rsp_data;
  assign vault_rsp_tag[15] = vault15_rsp_tag;
  assign vault_rsp_last[15] = vault15_rsp_last;
  assign vault15_rsp_ready = vault_rsp_ready[15];

  // clock roots
  sbs_clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_test      (clk_shift),
    .test_mode     (test_mode),
    .clk_out       (clk_core_root)
  );

  sbs_clock_mux u_clock_mux_link (
    .clk_functional(clk_link),
    .clk_test      (clk_shift),
    .test_mode     (test_mode),
    .clk_out       (clk_link_root)
  );

  sbs_clock_mux u_clock_mux_reg (
    .clk_functional(clk_reg),
    .clk_test      (clk_shift),
    .test_mode     (test_mode),
    .clk_out       (clk_reg_root)
  );

  // reset synchronizers
  sbs_reset_sync u_reset_sync_core (
    .clk        (clk_core_root),
    .rst_async_n(rst_core_n),
    .rst_n      (core_rst_n)
  );

  sbs_reset_sync u_reset_sync_link (
    .clk        (clk_link_root),
    .rst_async_n(rst_link_n),
    .rst_n      (link_rst_n)
  );

  sbs_reset_sync u_reset_sync_reg (
    .clk        (clk_reg_root),
    .rst_async_n(rst_reg_n),
    .rst_n      (reg_rst_n)
  );

  sbs_reset_sync u_reset_sync_reg_core (
    .clk        (clk_core_root),
    .rst_async_n(rst_reg_n),
    .rst_n      (reg_core_rst_n)
  );

  // registers
  sbs_regs u_regs (
    .clk_reg             (clk_reg_root),
    .reg_rst_n           (reg_rst_n),
    .clk_core            (clk_core_root),
    .reg_core_rst_n      (reg_core_rst_n),
    .core_rst_n          (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .vault_shift         (vault_shift),
    .tag_limit           (tag_limit),
    .parity_error        (parity_error),
    .length_error        (length_error),
    .unexpected_response (unexpected_response),
    .pointer_parity_error(pointer_parity_error),
    .link_overflow       (link_overflow),
    .link_ready          (link_ready)
  );

  // link slots
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    sbs_link #(
      .LINK(i)
    ) u_link (
      .clk_core           (clk_core_root),
      .clk_link           (clk_link_root),
      .core_rst_n         (core_rst_n),
      .link_rst_n         (link_rst_n),
      .scan_en            (scan_en),
      .rx_valid           (rx_valid[i]),
      .rx_data            (rx_data[i]),
      .rx_side            (rx_side[i]),
      .rx_credit          (rx_credit[i]),
      .tx_valid           (tx_valid[i]),
      .tx_data            (tx_data[i]),
      .tx_side            (tx_side[i]),
      .tx_credit          (tx_credit[i]),
      .vault_shift        (vault_shift),
      .tag_limit          (tag_limit[i]),
      .req_valid          (req_valid[i]),
      .req_data           (req_data[i]),
      .req_last           (req_last[i]),
      .req_header         (req_header[i]),
      .req_vault          (req_vault[i]),
      .req_tag            (req_tag[i]),
      .req_ready          (req_ready[i]),
      .rsp_valid          (link_rsp_valid[i]),
      .rsp_data           (link_rsp_data[i]),
      .rsp_tag            (link_rsp_tag[i]),
      .rsp_last           (link_rsp_last[i]),
      .parity_error       (parity_error[i]),
      .length_error       (length_error[i]),
      .unexpected_response(unexpected_response[i]),
      .overflow           (link_overflow[i]),
      .ready              (link_ready[i])
    );
  end

  // request path
  sbs_enqueue u_enqueue (
    .clk             (clk_core_root),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_last        (req_last),
    .req_header      (req_header),
    .req_vault       (req_vault),
    .req_tag         (req_tag),
    .req_ready       (req_ready),
    .tail_bank       (tail_bank),
    .tail_index      (tail_index),
    .grant           (grant),
    .grant_vault     (grant_vault),
    .grant_next_bank (grant_next_bank),
    .prefetch_valid  (prefetch_valid),
    .prefetch_index  (prefetch_index),
    .prefetch_pop    (prefetch_pop),
    .write_valid     (write_valid),
    .write_vault     (write_vault),
    .write_next_index(write_next_index),
    .write_bank_mask (write_bank_mask),
    .bank_write_index(bank_write_index),
    .bank_write_word (bank_write_word),
    .bank_write_data (bank_write_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sbs_bank #(
      .BANK(b)
    ) u_bank (
      .clk            (clk_core_root),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .write_valid    (write_bank_mask[b]),
      .write_index    (bank_write_index[b]),
      .write_word     (bank_write_word[b]),
      .write_data     (bank_write_data[b]),
      .read_valid     (read_valid[b]),
      .read_index     (read_index[b]),
      .read_cancel    (read_cancel[b]),
      .flit_read_index(flit_read_index[b]),
      .pointer_rdata  (pointer_rdata[b]),
      .flit_rdata     (flit_rdata[b]),
      .parity_error   (pointer_parity_error[b]),
      .prefetch_valid (prefetch_valid[b]),
      .prefetch_index (prefetch_index[b]),
      .prefetch_pop   (prefetch_pop[b])
    );
  end

  sbs_queue_manager u_queue_manager (
    .clk             (clk_core_root),
    .rst_n           (core_rst_n),
    .grant           (grant),
    .grant_vault     (grant_vault),
    .grant_next_bank (grant_next_bank),
    .tail_bank       (tail_bank),
    .write_valid     (write_valid),
    .write_vault     (write_vault),
    .write_next_index(write_next_index),
    .tail_index      (tail_index),
    .dequeued        (dequeued),
    .pointer_rdata   (pointer_rdata),
    .nonempty        (nonempty),
    .deep            (deep),
    .head_bank       (head_bank),
    .head_index      (head_index)
  );

  sbs_dequeue_scheduler u_dequeue_scheduler (
    .clk            (clk_core_root),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .nonempty       (nonempty),
    .deep           (deep),
    .head_bank      (head_bank),
    .head_index     (head_index),
    .write_bank_mask(write_bank_mask),
    .dequeued       (dequeued),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_cancel    (read_cancel),
    .flit_read_index(flit_read_index),
    .pointer_rdata  (pointer_rdata),
    .flit_rdata     (flit_rdata),
    .credit_return  (credit_return),
    .lane_hit       (lane_hit),
    .lane_data      (lane_data),
    .lane_tag       (lane_tag),
    .lane_last      (lane_last)
  );

  for (genvar j = 0; j < VAULTS; j++) begin : g_vault
    sbs_staging u_staging (
      .clk          (clk_core_root),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .lane_hit     (lane_hit[j / (VAULTS / 2)][j % (VAULTS / 2)]),
      .lane_data    (lane_data[j / (VAULTS / 2)]),
      .lane_tag     (lane_tag[j / (VAULTS / 2)]),
      .lane_last    (lane_last[j / (VAULTS / 2)]),
      .credit_return(credit_return[j]),
      .req_valid    (vault_req_valid[j]),
      .req_data     (vault_req_data[j]),
      .req_tag      (vault_req_tag[j]),
      .req_last     (vault_req_last[j]),
      .req_ready    (vault_req_ready[j])
    );
  end

  // response path
  sbs_response_xbar u_response_xbar (
    .clk            (clk_core_root),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .vault_rsp_valid(vault_rsp_valid),
    .vault_rsp_data (vault_rsp_data),
    .vault_rsp_tag  (vault_rsp_tag),
    .vault_rsp_last (vault_rsp_last),
    .vault_rsp_ready(vault_rsp_ready),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_data  (link_rsp_data),
    .link_rsp_tag   (link_rsp_tag),
    .link_rsp_last  (link_rsp_last)
  );

  // chains are stitched by the layout flow
  assign scan_out = '0;

endmodule
