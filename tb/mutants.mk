# ==========================================================================
# mutants.mk : proofs of surviving mutants, eviction mutant runs
# ==========================================================================

ifndef MUTANTS_MK_READ
MUTANTS_MK_READ := 1
MUTANTS_MK      := $(lastword $(MAKEFILE_LIST))

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_ECO_SRC   := $(MUTANT_PROOF_DIR)/eco/src/rtl
MUTANT_UNITS     := $(MUTANT_PROOF_DIR)/units

# Base mutants and the ECO mutants that the sign-off leaves undecided.
# 19g is the guard proof of mutant 19 and 20w the write-flag proof of
# mutant 20 (below), each beside the first proof of its mutant. 19 is no
# longer a survivor of the base's draw, nor 96 of the ECO's, and both run.
MUTANTS_BASE := 19 19g 20 20w 27 96 107 107g 109
MUTANTS_ECO  := 20 20w 27 96 107 107g 109

# Of the three-way derivative's survivors, 20, 27, 107 and 109 lie in units
# that do not read the way count, so the base's proofs hold for them.
# Mutant 98 there is the base's 96 in the three-way tag cache.
MUTANTS_3W   := 98

# Checker and prover runs that have been seen to end undecided stand as
# rows of signoff/pending, one to a proof under its name (base_19, eco_20),
# each with its figure: the time used and the budget. Such a run stays in
# and is reported as a miss, with the time that it used in this run. Any
# other result that is not a proof fails mutant-proofs: a difference, a
# refused or crashed run, a missing status, an undecided run of a proof
# without a row, and a proof with a row that was not run. A row whose proof
# is decided is to be removed.
MUTANT_PENDING ?= signoff/pending

.PHONY: mutant-proofs mutant-proofs-run mutant-verdicts-bad

mutant-proofs: mutant-proofs-eco-rtl
	@$(MAKE) --no-print-directory -f Makefile -f $(MUTANTS_MK) mutant-proofs-run

# Every proof runs, so that one failure does not hide the others. Each
# proof's folder is removed before it runs, so that no result of an earlier
# run is read as its own, and the run list holds each proof's name and the
# exit status of its make.
mutant-proofs-run:
	@rm -f $(MUTANT_PROOF_DIR)/run.list; \
	for revision in base eco 3w; do \
	    case $$revision in \
	        base) numbers="$(MUTANTS_BASE)"; rtl=$(MUTANT_BASE_RTL) ;; \
	        eco)  numbers="$(MUTANTS_ECO)"; rtl=$(MUTANT_ECO_SRC) ;; \
	        3w)   numbers="$(MUTANTS_3W)"; rtl=$(MUTANT_BASE_RTL) ;; \
	    esac; \
	    for number in $$numbers; do \
	        rm -rf $(MUTANT_PROOF_DIR)/$${revision}_$$number; \
	        code=0; \
	        $(MAKE) --no-print-directory -f Makefile -f $(MUTANTS_MK) mutant-proof-one \
	            MUTANT=$$number MUTANT_REVISION=$$revision MUTANT_RTL=$$rtl || code=$$?; \
	        echo "$${revision}_$$number $$code" >> $(MUTANT_PROOF_DIR)/run.list; \
	    done; \
	done; \
	scripts/mutant_verdicts.sh $(MUTANT_PROOF_DIR) $(MUTANT_PROOF_DIR)/run.list $(MUTANT_PENDING)

# RTL folder of the base and the three-way derivative
MUTANT_BASE_RTL ?= rtl

.PHONY: mutant-proofs-eco-rtl
mutant-proofs-eco-rtl:
	rm -f $(MUTANT_PROOF_DIR)/*.failed $(MUTANT_PROOF_DIR)/run.list
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(MUTANT_PROOF_DIR)/eco

# The verdict script on made-up results: an undecided proof without a row, a
# proof with a row that found a difference, a missing status, a proof with a
# row that did not run and a row without its figure must each fail it; an
# undecided proof with a row beside a passed one must not. Then a whole
# mutant-proofs-run with one proof that stops before its sources, in a folder
# that an earlier run left with status 0 and a verdict: it must fail. Output
# goes to files, so that the made-up miss is not read as one of the
# sign-off's.
MUTANT_BAD_DIR := $(MUTANT_PROOF_DIR)/verdicts_bad
MUTANT_STALE   := $(MUTANT_BAD_DIR)/stale
mutant-verdicts-bad:
	@rm -rf $(MUTANT_BAD_DIR); mkdir -p $(MUTANT_BAD_DIR)/base_1 $(MUTANT_BAD_DIR)/base_2 \
	    $(MUTANT_BAD_DIR)/base_3 $(MUTANT_BAD_DIR)/base_4
	@echo 0 > $(MUTANT_BAD_DIR)/base_1/status; echo "proved base mutant 1" > $(MUTANT_BAD_DIR)/base_1/verdict
	@echo 2 > $(MUTANT_BAD_DIR)/base_2/status; echo "undecided at 10 s of a 10 s budget" > $(MUTANT_BAD_DIR)/base_2/figure
	@echo 1 > $(MUTANT_BAD_DIR)/base_3/status
	@printf 'base_1 0\nbase_2 1\n' > $(MUTANT_BAD_DIR)/good.list
	@printf 'base_1 0\nbase_3 1\n' > $(MUTANT_BAD_DIR)/different.list
	@printf 'base_1 0\nbase_4 1\n' > $(MUTANT_BAD_DIR)/missing.list
	@printf 'base_1 0\nbase_1 1\n' > $(MUTANT_BAD_DIR)/stopped.list
	@printf 'base_1\nbase_2 1\n' > $(MUTANT_BAD_DIR)/unparsed.list
	@printf '# made-up rows\nbase_2   undecided at 10 s of a 10 s budget\nxde:slack   not a proof\n' \
	    > $(MUTANT_BAD_DIR)/good.pending
	@printf 'base_3   a difference was never seen\n' > $(MUTANT_BAD_DIR)/different.pending
	@printf 'base_4   no status was never seen\n' > $(MUTANT_BAD_DIR)/missing.pending
	@printf 'base_2   undecided at 10 s of a 10 s budget\nbase_9   undecided at 10 s of a 10 s budget\n' \
	    > $(MUTANT_BAD_DIR)/unrun.pending
	@printf 'base_2\n' > $(MUTANT_BAD_DIR)/bare.pending
	scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/good.list $(MUTANT_BAD_DIR)/good.pending \
	    > $(MUTANT_BAD_DIR)/good.out || { cat $(MUTANT_BAD_DIR)/good.out; exit 1; }
	grep -q "^MISS base_2: undecided at 10 s" $(MUTANT_BAD_DIR)/good.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/good.list /dev/null > $(MUTANT_BAD_DIR)/unlisted.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/different.list $(MUTANT_BAD_DIR)/different.pending \
	    > $(MUTANT_BAD_DIR)/different.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/missing.list $(MUTANT_BAD_DIR)/missing.pending \
	    > $(MUTANT_BAD_DIR)/missing.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/good.list $(MUTANT_BAD_DIR)/unrun.pending \
	    > $(MUTANT_BAD_DIR)/unrun.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/good.list $(MUTANT_BAD_DIR)/bare.pending \
	    > $(MUTANT_BAD_DIR)/bare.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/stopped.list /dev/null > $(MUTANT_BAD_DIR)/stopped.out
	! scripts/mutant_verdicts.sh $(MUTANT_BAD_DIR) $(MUTANT_BAD_DIR)/unparsed.list $(MUTANT_BAD_DIR)/good.pending \
	    > $(MUTANT_BAD_DIR)/unparsed.out
	@mkdir -p $(MUTANT_STALE)/base_19
	@echo 0 > $(MUTANT_STALE)/base_19/status
	@echo "proved base mutant 19 on xde_line_path (equivalence)" > $(MUTANT_STALE)/base_19/verdict
	! $(MAKE) --no-print-directory -f Makefile -f $(MUTANTS_MK) mutant-proofs-run MUTANT_PROOF_DIR=$(MUTANT_STALE) \
	    MUTANTS_BASE=19 MUTANTS_ECO= MUTANTS_3W= MUTANT_BASE_RTL=$(MUTANT_STALE)/no_rtl MUTANT_PENDING=/dev/null \
	    > $(MUTANT_STALE).out 2>&1
	grep -q "^mutant-proofs: missing $(MUTANT_STALE)/no_rtl$$" $(MUTANT_STALE).out
	grep -q "^FAILED base_19: no status" $(MUTANT_STALE).out
	@echo "mutant-verdicts-bad: every bad input was caught"

# --------------------------------------------------------------------------
# Units under proof
# --------------------------------------------------------------------------

# A mutant is proved on the smallest unit whose ports carry every reason
# why it cannot show. The wrappers wire units exactly as xde.sv does and
# leave every other net free, so a proof on them holds inside xde.
define LINE_PATH_WRAPPER
module xde_line_path
  import xde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         prefetch_en,
  input  logic [26:0]  data_base,
  input  logic [26:0]  tag_base,
  input  logic [63:0]  nonce,
  input  logic         discard_event,
  input  logic         alarm,
  input  logic         sweeping,
  input  logic         key_held,
  input  logic         k1_ready,
  input  logic         derive_valid,
  input  logic         refill_req_valid,
  output logic         refill_req_ready,
  input  logic [26:0]  refill_req_addr,
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [26:0]  lookup_line,
  input  logic         result_valid,
  input  logic [1:0]   result_kind,
  input  logic [63:0]  result_tag,
  input  logic         fill_active,
  output logic         fill_word_valid,
  output logic [2:0]   fill_word_index,
  output logic [31:0]  fill_word_data,
  output logic         flash_cmd_valid,
  input  logic         flash_cmd_ready,
  output logic [26:0]  flash_cmd_addr,
  input  logic         flash_rd_valid,
  output logic         flash_rd_ready,
  input  logic [31:0]  flash_rd_data,
  output logic         job_valid,
  input  logic         job_ready,
  output logic [26:0]  job_line,
  input  logic         ks_valid,
  input  logic [255:0] ks_data,
  output logic         ks_pop,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [1:0]   blk_kind,
  output logic [127:0] blk_data,
  input  logic         done,
  input  logic [1:0]   done_kind,
  output logic [63:0]  expected_tag,
  input  logic         tag_match,
  output logic         abort_event,
  output logic         busy,
  output logic         draining,
  output logic         tag_read,
  output logic         refill_rsp_valid,
  input  logic         refill_rsp_ready,
  output logic [63:0]  refill_rsp_data,
  output logic         refill_rsp_last,
  output logic         refill_rsp_error,
  output logic         line_ok,
  output logic         line_err
);

  logic             head_valid;
  logic             head_assigned;
  logic             head_fail;
  logic [SEQ_W-1:0] head_seq;
  logic             rsp_done;
  logic             word_valid;
  logic [2:0]       word_index;
  logic [31:0]      word_data;
  logic [SEQ_W-1:0] word_seq;
  logic             line_alloc;
  logic [1:0]       alloc_slot;
  logic             verdict_valid;
  logic [SEQ_W-1:0] verdict_seq;
  logic             verdict_match;

`ifdef ALARM_ECO
  logic alarm_event;
  assign abort_event = discard_event | alarm_event;
`else
  assign abort_event = discard_event;
`endif

  xde_fetch u_fetch (
    .clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .prefetch_en (prefetch_en),
    .data_base (data_base), .tag_base (tag_base), .nonce (nonce),
    .discard_event (discard_event), .abort_event (abort_event), .alarm (alarm),
`ifdef ALARM_ECO
    .alarm_event (alarm_event),
`endif
    .sweeping (sweeping), .key_held (key_held), .k1_ready (k1_ready),
    .derive_valid (derive_valid), .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready), .refill_req_addr (refill_req_addr),
    .head_valid (head_valid), .head_assigned (head_assigned), .head_fail (head_fail),
    .head_seq (head_seq), .rsp_done (rsp_done), .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready), .lookup_line (lookup_line), .result_valid (result_valid),
    .result_kind (result_kind), .result_tag (result_tag), .fill_active (fill_active),
    .fill_word_valid (fill_word_valid), .fill_word_index (fill_word_index),
    .fill_word_data (fill_word_data), .flash_cmd_valid (flash_cmd_valid),
    .flash_cmd_ready (flash_cmd_ready), .flash_cmd_addr (flash_cmd_addr),
    .flash_rd_valid (flash_rd_valid), .flash_rd_ready (flash_rd_ready),
    .flash_rd_data (flash_rd_data), .job_valid (job_valid), .job_ready (job_ready),
    .job_line (job_line), .ks_valid (ks_valid), .ks_pop (ks_pop), .blk_valid (blk_valid),
    .blk_ready (blk_ready), .blk_kind (blk_kind), .blk_data (blk_data), .done (done),
    .done_kind (done_kind), .expected_tag (expected_tag), .tag_match (tag_match),
    .word_valid (word_valid), .word_index (word_index), .word_data (word_data),
    .word_seq (word_seq), .line_alloc (line_alloc), .alloc_slot (alloc_slot),
    .verdict_valid (verdict_valid), .verdict_seq (verdict_seq),
    .verdict_match (verdict_match), .busy (busy), .draining (draining), .tag_read (tag_read)
  );

  xde_pt_buffer u_pt_buffer (
    .clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .word_valid (word_valid),
    .word_index (word_index), .word_data (word_data), .word_seq (word_seq),
    .ks_data (ks_data), .line_alloc (line_alloc), .alloc_slot (alloc_slot),
    .verdict_valid (verdict_valid), .verdict_seq (verdict_seq),
    .verdict_match (verdict_match), .key_ok (key_held && k1_ready),
    .abort_event (abort_event), .head_valid (head_valid), .head_assigned (head_assigned),
    .head_fail (head_fail), .head_seq (head_seq), .rsp_done (rsp_done),
    .refill_rsp_valid (refill_rsp_valid), .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_data (refill_rsp_data), .refill_rsp_last (refill_rsp_last),
    .refill_rsp_error (refill_rsp_error), .line_ok (line_ok), .line_err (line_err)
  );

endmodule
endef

define RING_MITER
module xde_ring_miter (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic started = 1'b0;
  always_ff @(posedge ring_clk) started <= 1'b1;
  always_comb if (!started) assume (!ring_rst_n && !core_rst_n);

  logic ring_rst_sync_n;

  xde_reset_sync u_reset_sync_ring (
    .clk (ring_clk), .rst_in_n (ring_rst_n), .scan_mode (scan_mode), .rst_out_n (ring_rst_sync_n)
  );

  logic [50:0] design_out;
  logic [50:0] mutant_out;

  xde_ring_node u_design (
    .clk (ring_clk), .rst_n (ring_rst_sync_n), .core_rst_n (core_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (design_out[50]), .ring_out_data (design_out[49:42]),
    .req_toggle (design_out[41]), .req_index (design_out[40:33]), .req_write (design_out[32]),
    .req_wdata (design_out[31:0]), .ack_toggle (ack_toggle), .ack_rdata (ack_rdata),
    .ack_error (ack_error)
  );

  xde_ring_node_mutant u_mutant (
    .clk (ring_clk), .rst_n (ring_rst_sync_n), .core_rst_n (core_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (mutant_out[50]), .ring_out_data (mutant_out[49:42]),
    .req_toggle (mutant_out[41]), .req_index (mutant_out[40:33]), .req_write (mutant_out[32]),
    .req_wdata (mutant_out[31:0]), .ack_toggle (ack_toggle), .ack_rdata (ack_rdata),
    .ack_error (ack_error)
  );

  always_comb assert (design_out == mutant_out);

endmodule
endef

# --------------------------------------------------------------------------
# Proof-side models
# --------------------------------------------------------------------------

# The open prover reads no kit cell models, so the cells that the RTL
# instantiates are modelled here from their Liberty functions. The SRAM
# output is left free in every cycle.
define PROOF_CELLS
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [5:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM
);
  assign A_DOUT = $$anyseq;
endmodule
endef

# Shadow registers: the mutated register is modelled beside the design's,
# from the same nets, and must agree with it in every cycle in which the
# design reads it. The unit starts in reset.
define SHADOW_20
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb if (!formal_started) assume (!rst_n);

  logic [31:0] shadow_word;
  always_ff @(posedge g_cipher[2].gclk_c1) shadow_word <= byte_swap(flash_rd_data);
  always_comb if (want_last) assert (shadow_word == g_cipher[2].c1_word_q);
endef

# Write flag of mutant 20: the mutant leaves word 6 of the last MAC block
# unreset, so it differs from the design only until that register's first
# clock edge after a reset. A one-bit flag, set on that edge and cleared by
# the reset, must be set whenever the design reads the register.
define SHADOW_20w
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb if (!formal_started) assume (!rst_n);

  logic word6_written;
  always_ff @(posedge g_cipher[2].gclk_c1 or negedge rst_n) begin
    if (!rst_n) word6_written <= 1'b0;
    else        word6_written <= 1'b1;
  end
  always_comb if (want_last) assert (word6_written);
endef

define SHADOW_27
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb if (!formal_started) assume (!rst_n);

  logic [SLOTS-1:0] shadow_error;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_error <= '0;
    end else begin
      if (!line_alloc) shadow_error[alloc_slot] <= 1'b0;
      if (abort_event) shadow_error <= '1;
    end
  end
  always_comb if (head_valid && head_assigned && !head_fail) assert (shadow_error[slot] == error_q[slot]);
endef

# Guard of mutant 19: the mutant adds a load of pf_line_q in J_WAIT under
# cmd_fire && data_live && !job_demand_q. The design is proved never to meet
# that guard in J_WAIT, so the added load never acts and the mutant equals
# the design from a reset. The equivalence checker's own proof of 19 still
# runs beside it.
define SHADOW_19g
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb if (!formal_started) assume (!rst_n);

  always_comb if (rst_n && job_state_q == J_WAIT) assert (!(cmd_fire && data_live && !job_demand_q));
endef

# Guard of mutant 107: the mutant reads the valid bit of slot 1 in
# svc_next where the design reads that of the slot after the head. They
# differ only with slot 1 at the head and slot 0 empty, which happens only
# after slot 0 was retired, and a retired request was assigned or failed,
# so the rest of svc_next is low in both. The guard asks that the mutated
# term equal svc_next in every cycle out of reset.
define SHADOW_107g
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb if (!formal_started) assume (!rst_n);

  always_comb if (rst_n)
    assert ((rq_valid_q[1'b1] && !rq_assigned_q[!rq_head_q] && !rq_fail_q[!rq_head_q]) == svc_next);
endef

# Guard of mutant 109: the mutant loads the first keystream half at the end
# of either block, where the design loads it at the end of the first. That
# register is clocked through a gate that opens, outside a flush, only in
# the last round of the first block, so at every edge that clocks it the
# two load terms agree. With scan_mode high the gate is open in every cycle
# and the mutant shows, so the proof holds scan_mode low, as the sign-off's
# mutant runs do.
define SHADOW_109
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;
  always_comb if (!formal_started) assume (!rst_n);
  always_comb assume (!scan_mode);

  for (genvar s = 0; s < 2; s++) begin : g_guard_109
    always_comb if (rst_n && !flush && block_last && work_slot == s && !work_block)
      assert (!(block_end && work_slot == s && work_block));
  end
endef

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Method, file, unit and clocks of each mutant
MUTANT_METHOD_19  := equivalence
MUTANT_METHOD_19g := guard
MUTANT_METHOD_20  := shadow
MUTANT_METHOD_20w := flag
MUTANT_METHOD_27  := shadow
MUTANT_METHOD_96  := equivalence
MUTANT_METHOD_98  := equivalence
MUTANT_METHOD_103 := miter
MUTANT_METHOD_107 := equivalence
MUTANT_METHOD_107g := guard
MUTANT_METHOD_108 := equivalence
MUTANT_METHOD_109 := guard

MUTANT_FILE_19  := xde_fetch.sv
MUTANT_FILE_19g := xde_fetch.sv
MUTANT_FILE_20  := xde_fetch.sv
MUTANT_FILE_20w := xde_fetch.sv
MUTANT_FILE_27  := xde_pt_buffer.sv
MUTANT_FILE_28  := xde_fetch.sv
MUTANT_FILE_96  := xde_tag_cache.sv
MUTANT_FILE_98  := xde_tag_cache.sv
MUTANT_FILE_103 := xde_ring_node.sv
MUTANT_FILE_107 := xde_fetch.sv
MUTANT_FILE_107g := xde_fetch.sv
MUTANT_FILE_108 := xde_fetch.sv
MUTANT_FILE_109 := xde_ctr.sv

MUTANT_TOP_19  := xde_fetch
MUTANT_TOP_19g := xde_fetch
MUTANT_TOP_20  := xde_fetch
MUTANT_TOP_20w := xde_fetch
MUTANT_TOP_27  := xde_line_path
MUTANT_TOP_96  := xde_tag_cache
MUTANT_TOP_98  := xde_tag_cache
MUTANT_TOP_103 := xde_ring_miter
MUTANT_TOP_107 := xde_line_path
MUTANT_TOP_107g := xde_line_path
MUTANT_TOP_108 := xde_line_path
MUTANT_TOP_109 := xde_ctr

# The prover takes gated clocks as clocks of their own, so units with clock
# gates are proved with every clock edge a step of its own.
MUTANT_MULTICLOCK_19g := on
MUTANT_MULTICLOCK_107g := on
MUTANT_MULTICLOCK_109 := on
MUTANT_MULTICLOCK_20 := on
MUTANT_MULTICLOCK_20w := on
MUTANT_MULTICLOCK_27 := on

# Each edit is the sign-off's mutant written in the source, and must match
# exactly once.
MUTANT_EDIT_19  := s/(        J_WAIT: begin\n)/$$1          if (cmd_fire && data_live && !job_demand_q) pf_line_q <= job_line_q;\n/
MUTANT_EDIT_19g := $(MUTANT_EDIT_19)
MUTANT_EDIT_20  := s/(    always_ff \@\(posedge gclk_c1 or negedge rst_n\) begin\n.*?\n    end\n)/    if (k == 2) begin : g_unreset\n      always_ff \@(posedge gclk_c1) c1_word_q <= byte_swap(flash_rd_data);\n    end else begin : g_reset\n$$1    end\n/s
MUTANT_EDIT_20w := $(MUTANT_EDIT_20)
MUTANT_EDIT_27  := s/(        pass_q\[alloc_slot\]    <= 1\x27b0;\n)        error_q\[alloc_slot\]   <= 1\x27b0;\n      end\n/$$1      end\n      if (!line_alloc) begin\n        error_q[alloc_slot]   <= 1\x27b0;\n      end\n/
MUTANT_EDIT_28  := s/ && !lq_discard_q\[lqh\] && !kill;/ \&\& !lq_discard_q[lqh];/
MUTANT_EDIT_96  := s/read_q <= enable && !write;/read_q <= enable \&\& ((w == 0 \&\& m == 0) || !write);/
MUTANT_EDIT_98  := $(MUTANT_EDIT_96)
MUTANT_EDIT_103 := s/      launch_q     <= 1\x27b0;\n//; $$n += s/      launch_q <= frame_done;\n//; $$n += s/(  \/\/ -+\n  \/\/ Output\n)/  always_ff \@(posedge clk) launch_q <= frame_done;\n\n$$1/; $$n -= 2
MUTANT_EDIT_107 := s/rq_valid_q\[!rq_head_q\] && !rq_assigned_q/rq_valid_q[1\x27b1] \&\& !rq_assigned_q/
MUTANT_EDIT_107g := $(MUTANT_EDIT_107)
MUTANT_EDIT_108 := $(MUTANT_EDIT_107)
MUTANT_EDIT_109 := s/end else if \(finished & ~work_block\) begin/end else if (finished) begin/

MUTANT_OUT    = $(MUTANT_PROOF_DIR)/$(MUTANT_REVISION)_$(MUTANT)
MUTANT_DEFINE = $(if $(filter eco,$(MUTANT_REVISION)),ALARM_ECO)$(if $(filter 3w,$(MUTANT_REVISION)),XDE_TAG_WAYS=3)

$(MUTANT_UNITS):
	mkdir -p $@

$(MUTANT_UNITS)/xde_line_path.sv: $(MUTANTS_MK) | $(MUTANT_UNITS)
	$(file >$@,$(LINE_PATH_WRAPPER))

$(MUTANT_UNITS)/xde_ring_miter.sv: $(MUTANTS_MK) | $(MUTANT_UNITS)
	$(file >$@,$(RING_MITER))

$(MUTANT_UNITS)/proof_cells.v: $(MUTANTS_MK) | $(MUTANT_UNITS)
	$(file >$@,$(PROOF_CELLS))

MUTANT_UNIT_FILES := $(addprefix $(MUTANT_UNITS)/,xde_line_path.sv xde_ring_miter.sv proof_cells.v)

# Copies of the RTL for the design and the mutant, with a file list each
define mutant_sources
	rm -rf $(MUTANT_OUT)
	mkdir -p $(MUTANT_OUT)
	cp -r $(MUTANT_RTL) $(MUTANT_OUT)/design
	cp -r $(MUTANT_RTL) $(MUTANT_OUT)/mutant
	cp $(MUTANT_UNIT_FILES) $(MUTANT_OUT)/
	perl -0777 -pi -e '$$n = $(MUTANT_EDIT_$(MUTANT)); die "mutant $(MUTANT): the edit matched $$n times\n" unless $$n == 1' \
	    $(MUTANT_OUT)/mutant/$(MUTANT_FILE_$(MUTANT))
	! diff -q $(MUTANT_OUT)/design/$(MUTANT_FILE_$(MUTANT)) $(MUTANT_OUT)/mutant/$(MUTANT_FILE_$(MUTANT)) > /dev/null
	for side in design mutant; do \
	    sed 's#^rtl/#'$$side'/#' rtl/files.f > $(MUTANT_OUT)/$$side.f; \
	    echo xde_line_path.sv >> $(MUTANT_OUT)/$$side.f; \
	done
endef

# Equivalence checker: the mutant against the design on the unit
# Its status: 0 proved, 1 a difference, 2 undecided (with a figure), 3 no run
define mutant_equivalence
	status=0; env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) tools/mutant_proof.sh \
	    $(MUTANT_OUT) $(MUTANT_TOP_$(MUTANT)) clk rst_n $(MUTANT_DEFINE) || status=$$?; \
	    echo $$status > $(MUTANT_OUT)/status; [ $$status -eq 0 ]
endef

# Open prover: a miter of the design and the mutant, or the design with a
# shadow register. Both are unbounded proofs by property-directed reachability.
define mutant_sby_job
[options]
mode prove
multiclock $(or $(MUTANT_MULTICLOCK_$(MUTANT)),off)

[engines]
abc pdr

[script]
read_verilog -formal proof_cells.v
read_slang -DFORMAL $(if $(MUTANT_DEFINE),-D$(MUTANT_DEFINE)) $(MUTANT_SBY_FILES) --top $(MUTANT_TOP_$(MUTANT))
prep -top $(MUTANT_TOP_$(MUTANT))

[files]
proof_cells.v
$(subst $(mutant_space),$(mutant_newline),$(addprefix sby/,$(MUTANT_SBY_FILES)))
endef

define mutant_newline


endef

mutant_space := $(subst x,,x x)

MUTANT_SBY_FILES_19g := xde_pkg.sv xde_clock_gate.sv xde_fetch.sv
MUTANT_SBY_FILES_107g = $(MUTANT_SBY_FILES_27)
MUTANT_SBY_FILES_20  := xde_pkg.sv xde_clock_gate.sv xde_fetch.sv
MUTANT_SBY_FILES_20w := xde_pkg.sv xde_clock_gate.sv xde_fetch.sv
MUTANT_SBY_FILES_27  := xde_pkg.sv xde_clock_gate.sv xde_sram_64x64.sv xde_fetch.sv xde_pt_buffer.sv \
                        xde_line_path.sv
MUTANT_SBY_FILES_109 := xde_pkg.sv xde_sbox.sv xde_key_step.sv xde_aes_round.sv xde_clock_gate.sv xde_ctr.sv
MUTANT_SBY_FILES_103 := xde_pkg.sv xde_sync.sv xde_reset_sync.sv xde_ring_node.sv xde_ring_node_mutant.sv \
                        xde_ring_miter.sv
MUTANT_SBY_FILES      = $(MUTANT_SBY_FILES_$(MUTANT))
MUTANT_SBY_RTL        = $(filter-out xde_line_path.sv xde_ring_miter.sv xde_ring_node_mutant.sv,$(MUTANT_SBY_FILES))

# Time limit of one open prover run, in seconds
MUTANT_SBY_LIMIT := 1800

# The prover reads the make flags for a job server, and a quote in a variable
# given on the command line stops it, so it runs without them.
define mutant_sby
	mkdir -p $(MUTANT_OUT)/sby
	cp $(addprefix $(MUTANT_OUT)/design/,$(MUTANT_SBY_RTL)) $(MUTANT_OUT)/xde_line_path.sv \
	    $(MUTANT_OUT)/xde_ring_miter.sv $(MUTANT_OUT)/sby/
	sed 's/^module xde_ring_node$$/module xde_ring_node_mutant/' $(MUTANT_OUT)/mutant/xde_ring_node.sv \
	    > $(MUTANT_OUT)/sby/xde_ring_node_mutant.sv
	grep -q "^module xde_ring_node_mutant$$" $(MUTANT_OUT)/sby/xde_ring_node_mutant.sv
	$(if $(SHADOW_$(MUTANT)),$(file >$(MUTANT_OUT).shadow,$(SHADOW_$(MUTANT))))
	$(if $(SHADOW_$(MUTANT)),SHADOW_FILE=$(MUTANT_OUT).shadow perl -0777 -pi -e \
	    'BEGIN { open(my $$f, "<", $$ENV{SHADOW_FILE}) or die; local $$/; $$s = <$$f> } \
	     $$n = s/\nendmodule\s*$$/\n\n`ifdef FORMAL\n$$s`endif\n\nendmodule\n/; die "no module end\n" unless $$n == 1' \
	    $(MUTANT_OUT)/sby/$(MUTANT_FILE_$(MUTANT)))
	$(file >$(MUTANT_OUT).sby,$(mutant_sby_job))
	mv $(MUTANT_OUT).sby $(MUTANT_OUT)/proof.sby
	(cd $(MUTANT_OUT) && env -u MAKEFLAGS -u MFLAGS timeout $(MUTANT_SBY_LIMIT) sby -f proof.sby > proof.log 2>&1); \
	    status=$$?; grep "summary: engine\|DONE" $(MUTANT_OUT)/proof.log; \
	    if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(MUTANT_OUT)/proof.log; then verdict=0; \
	    elif grep -q "DONE (FAIL" $(MUTANT_OUT)/proof.log; then verdict=1; \
	    elif [ $$status -eq 124 ]; then verdict=2; \
	        echo "the open prover: no verdict within $(MUTANT_SBY_LIMIT) s" > $(MUTANT_OUT)/figure; \
	    else verdict=3; fi; \
	    echo $$verdict > $(MUTANT_OUT)/status; [ $$verdict -eq 0 ]
endef

.PHONY: mutant-proof-one mutant-edit-one

# One proof: MUTANT=number MUTANT_REVISION=base|eco|3w MUTANT_RTL=folder
mutant-proof-one: $(MUTANT_UNIT_FILES)
	@rm -rf $(MUTANT_OUT)
	@test -n "$(MUTANT_METHOD_$(MUTANT))" || { echo "mutant-proofs: no proof for mutant $(MUTANT)"; exit 1; }
	@test -d $(MUTANT_RTL) || { echo "mutant-proofs: missing $(MUTANT_RTL)"; exit 1; }
	@command -v sby > /dev/null || { echo "mutant-proofs: sby not found"; exit 1; }
	$(mutant_sources)
	$(if $(filter equivalence,$(MUTANT_METHOD_$(MUTANT))),$(mutant_equivalence),$(mutant_sby))
	echo "proved $(MUTANT_REVISION) mutant $(MUTANT) on $(MUTANT_TOP_$(MUTANT)) ($(MUTANT_METHOD_$(MUTANT)))" \
	    > $(MUTANT_OUT)/verdict

# The mutated sources alone, for a bench run on a mutant that a test kills
mutant-edit-one: $(MUTANT_UNIT_FILES)
	@test -n "$(MUTANT_FILE_$(MUTANT))" || { echo "mutant-proofs: no mutant $(MUTANT)"; exit 1; }
	$(mutant_sources)

# --------------------------------------------------------------------------
# Eviction mutants
# --------------------------------------------------------------------------

# Mutants of the victim choice and rank order of the tag cache, each in a
# copy of the RTL under build/tb_mutant, run on the misses run with three
# ways. A run named _bare also has the cache's rank and victim assertions
# taken out, so that only a check of the bench can fail it. The unchanged
# copy must pass, and every mutant must end in the bench's own verdict with
# a failed eviction step.
EVICT_DIR  := build/tb_mutant
EVICT_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EVICT_ARGS := +define+XDE_TAG_WAYS=3 +test=misses +period_ns=7.5
EVICT_RUNS := unchanged lowest_rank way_zero lowest_rank_bare way_zero_bare hit_order_bare \
              miss_order_bare invalid_rank_bare

# Edits of rtl/xde_tag_cache.sv, each of one line
EVICT_EDIT_unchanged    :=
EVICT_EDIT_lowest_rank  := s/if (w == 0 || way_rank\[w\] > top_rank) begin/if (w == 0 || way_rank[w] < top_rank) begin/
EVICT_EDIT_way_zero     := s/if (w == 0 || way_rank\[w\] > top_rank) begin/if (w == 0) begin/
EVICT_EDIT_hit_order    := s/end else if (way_rank\[w\] < way_rank\[hit_way\]) begin/end else if (way_rank[w] > way_rank[hit_way]) begin/
EVICT_EDIT_miss_order   := s/end else if (way_rank\[w\] < victim_rank) begin/end else if (way_rank[w] > victim_rank) begin/
EVICT_EDIT_invalid_rank := s/\(RANK_W.\)(WAYS - 1);/\1(1);/

# File list of a bench run: RTL folder, list, name for messages
define bench_file_list
	@{ sed 's#^rtl/#$(1)/#' rtl/files.f | grep -v '^[[:space:]]*$$'; \
	  echo $(EVICT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(EVICT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
	               RM_IHPSG13_1P_64x64_c2_bm_bist; do \
	      echo $(EVICT_KIT)/sg13g2_sram/verilog/$$model.v; \
	  done; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; \
	} > $(2)
	@while read -r file; do \
	    test -f $$file || { echo "$(3): missing $$file"; exit 1; }; \
	done < $(2)
endef

EVICT_OUT    = $(EVICT_DIR)/$(EVICT_RUN)
EVICT_MUTANT = $(patsubst %_bare,%,$(EVICT_RUN))
EVICT_CACHE  = $(EVICT_OUT)/rtl/xde_tag_cache.sv

.PHONY: eviction-mutant-bad eviction-mutant-one

# Every run goes ahead, so that one result does not hide the others.
eviction-mutant-bad:
	@test -n "$(PDK_ROOT)" || { echo "eviction-mutant-bad: PDK_ROOT is not set"; exit 1; }
	@failed=0; \
	for run in $(EVICT_RUNS); do \
	    $(MAKE) --no-print-directory -f $(MUTANTS_MK) eviction-mutant-one EVICT_RUN=$$run || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eviction-mutant-bad: FAIL"; exit 1; fi; \
	echo "eviction-mutant-bad: every mutant failed an eviction step of the misses run"

# One run: EVICT_RUN=name
eviction-mutant-one:
	@test "$(origin EVICT_EDIT_$(EVICT_MUTANT))" = file || { echo "eviction-mutant-bad: no mutant $(EVICT_RUN)"; exit 1; }
	@rm -rf $(EVICT_OUT)
	@mkdir -p $(EVICT_OUT)
	@cp -r rtl $(EVICT_OUT)/rtl
	@if [ -n "$(EVICT_EDIT_$(EVICT_MUTANT))" ]; then \
	    sed -i -e '$(EVICT_EDIT_$(EVICT_MUTANT))' $(EVICT_CACHE); \
	    test "$$(diff rtl/xde_tag_cache.sv $(EVICT_CACHE) | grep -c '^>')" = 1 \
	        || { echo "eviction-mutant-bad: the $(EVICT_MUTANT) edit did not change exactly one line"; exit 1; }; \
	fi
	@if [ -n "$(filter %_bare,$(EVICT_RUN))" ]; then \
	    sed -i -e '/^  a_ranks_distinct: assert property (/,/^  );/d' \
	        -e '/^  a_victim_oldest: assert property (/,/^  );/d' $(EVICT_CACHE); \
	    ! grep -qE '^  a_(ranks_distinct|victim_oldest):' $(EVICT_CACHE) \
	        || { echo "eviction-mutant-bad: assertions left in $(EVICT_CACHE)"; exit 1; }; \
	fi
	$(call bench_file_list,$(EVICT_OUT)/rtl,$(EVICT_OUT)/files.f,eviction-mutant-bad)
	@status=0; \
	timeout 300 tools/trace_sim.sh $(EVICT_OUT)/files.f $(EVICT_ARGS) > $(EVICT_OUT)/run.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(EVICT_OUT)/run.log | tail -1); \
	step=$$(grep -m 1 '^ERROR cycle [0-9]*: eviction step' $(EVICT_OUT)/run.log); \
	if [ $(EVICT_RUN) = unchanged ]; then \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "$(EVICT_RUN): pass"; \
	    else \
	        echo "$(EVICT_RUN): FAIL (exit $$status) $${verdict:-no verdict}, see $(EVICT_OUT)/run.log"; exit 1; \
	    fi; \
	else \
	    case "$$verdict" in "BENCH FAIL "*) ;; *) step= ;; esac; \
	    if [ $$status -ne 0 ] && [ -n "$$step" ]; then \
	        echo "$(EVICT_RUN): caught, $$verdict"; \
	        grep '^ERROR cycle [0-9]*: eviction step' $(EVICT_OUT)/run.log | sed 's/^/    /'; \
	    else \
	        echo "$(EVICT_RUN): NOT CAUGHT (exit $$status) $${verdict:-no verdict}, see $(EVICT_OUT)/run.log"; exit 1; \
	    fi; \
	fi

# --------------------------------------------------------------------------
# Way count
# --------------------------------------------------------------------------

# The way step of the misses run on the RTL with two and three ways. The
# bench takes its count from the define unless WAYS_BENCH gives it with
# +tag_ways, and eviction-ways-bad gives each width the other count.
WAYS_DIR    := build/tb_evict_ways
WAYS_RUN     = rtl$(WAYS_RTL)$(if $(WAYS_BENCH),_told$(WAYS_BENCH))
WAYS_OUT     = $(WAYS_DIR)/$(WAYS_RUN)
WAYS_EXPECT  = $(or $(WAYS_BENCH),$(WAYS_RTL))
WAYS_ARGS    = $(if $(filter 3,$(WAYS_RTL)),+define+XDE_TAG_WAYS=3) \
               $(if $(WAYS_BENCH),+tag_ways=$(WAYS_BENCH)) +test=misses +period_ns=7.5

.PHONY: eviction-ways eviction-ways-bad eviction-ways-one

eviction-ways:
	@test -n "$(PDK_ROOT)" || { echo "eviction-ways: PDK_ROOT is not set"; exit 1; }
	@failed=0; \
	for ways in 2 3; do \
	    $(MAKE) --no-print-directory -f $(MUTANTS_MK) eviction-ways-one WAYS_RTL=$$ways || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eviction-ways: FAIL"; exit 1; fi; \
	echo "eviction-ways: way step passed with two and three ways"

eviction-ways-bad:
	@test -n "$(PDK_ROOT)" || { echo "eviction-ways-bad: PDK_ROOT is not set"; exit 1; }
	@failed=0; \
	for ways in 2 3; do \
	    $(MAKE) --no-print-directory -f $(MUTANTS_MK) eviction-ways-one WAYS_RTL=$$ways \
	        WAYS_BENCH=$$((5 - ways)) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eviction-ways-bad: FAIL"; exit 1; fi; \
	echo "eviction-ways-bad: wrong way count caught"

# One run: WAYS_RTL=2|3, and WAYS_BENCH=2|3 for a count other than the define's.
# A run with the right count must pass. One with the wrong count must end in
# the bench's own verdict with the way step 3 error as its only error.
eviction-ways-one:
	@case "$(WAYS_RTL):$(WAYS_BENCH)" in 2:|3:|2:3|3:2) ;; \
	    *) echo "eviction-ways: no run with WAYS_RTL=$(WAYS_RTL) WAYS_BENCH=$(WAYS_BENCH)"; exit 1 ;; esac
	@rm -rf $(WAYS_OUT)
	@mkdir -p $(WAYS_OUT)
	$(call bench_file_list,rtl,$(WAYS_OUT)/files.f,eviction-ways)
	@status=0; \
	timeout 300 tools/trace_sim.sh $(WAYS_OUT)/files.f $(WAYS_ARGS) > $(WAYS_OUT)/run.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(WAYS_OUT)/run.log | tail -1); \
	if ! grep -q '^NOTE way count: $(WAYS_EXPECT) ways$$' $(WAYS_OUT)/run.log; then \
	    echo "$(WAYS_RUN): FAIL (exit $$status), no way step with $(WAYS_EXPECT) ways, see $(WAYS_OUT)/run.log"; exit 1; \
	fi; \
	if [ -z "$(WAYS_BENCH)" ]; then \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "$(WAYS_RUN): pass"; \
	    else \
	        echo "$(WAYS_RUN): FAIL (exit $$status) $${verdict:-no verdict}, see $(WAYS_OUT)/run.log"; exit 1; \
	    fi; \
	else \
	    errors=$$(grep -c '^ERROR' $(WAYS_OUT)/run.log); \
	    step=$$(grep -c '^ERROR cycle [0-9]*: way step 3, .* expected [01] with $(WAYS_BENCH) ways$$' $(WAYS_OUT)/run.log); \
	    case "$$verdict" in "BENCH FAIL "*) ;; *) step=0 ;; esac; \
	    if [ $$status -ne 0 ] && [ $$step -eq 1 ] && [ $$errors -eq 1 ]; then \
	        echo "$(WAYS_RUN): caught, $$verdict"; \
	        grep '^ERROR' $(WAYS_OUT)/run.log | sed 's/^/    /'; \
	    else \
	        echo "$(WAYS_RUN): NOT CAUGHT (exit $$status) $${verdict:-no verdict}, $$errors errors, see $(WAYS_OUT)/run.log"; \
	        exit 1; \
	    fi; \
	fi

endif
