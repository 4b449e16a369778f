// Lane ramp generator

module trb_ramp_gen (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [15:0]      timing_word,
  input  logic             block_start,
  output logic [5:0]       word_index,
  output logic [3:1]       stage_valid,
  output logic             phasor_start,
  output logic [7:0][10:0] cosine,
  output logic [7:0][10:0] sine
);

  logic [15:0]      pending_word;
  logic [15:0]      active_word;
  logic             word_valid;
  logic [3:1]       stage_start;
  logic [5:0]       word_offset;
  logic [12:0]      base_product;
  logic [12:0]      base_phase;
  logic [15:0]      word_copy;
  logic [15:1]      word_triple;
  logic [15:2]      word_quintuple;
  logic [15:2]      word_septuple;
  logic [7:0][15:0] multiple;
  logic [7:0][9:0]  table_address;
  logic             active_clk;
  logic             base_clk;
  logic             address_clk;
  logic             phasor_clk;

  // quarter-wave table, written by rtl/gen/quarter_wave.py
  function automatic logic [9:0] quarter_wave(input logic [8:0] index);
    case (index)
      // begin quarter-wave table
      9'd0: quarter_wave = 10'd0;
      9'd1: quarter_wave = 10'd3;
      9'd2: quarter_wave = 10'd6;
      9'd3: quarter_wave = 10'd9;
      9'd4: quarter_wave = 10'd13;
      9'd5: quarter_wave = 10'd16;
      9'd6: quarter_wave = 10'd19;
      9'd7: quarter_wave = 10'd22;
      9'd8: quarter_wave = 10'd25;
      9'd9: quarter_wave = 10'd28;
      9'd10: quarter_wave = 10'd31;
      9'd11: quarter_wave = 10'd35;
      9'd12: quarter_wave = 10'd38;
      9'd13: quarter_wave = 10'd41;
      9'd14: quarter_wave = 10'd44;
      9'd15: quarter_wave = 10'd47;
      9'd16: quarter_wave = 10'd50;
      9'd17: quarter_wave = 10'd53;
      9'd18: quarter_wave = 10'd56;
      9'd19: quarter_wave = 10'd60;
      9'd20: quarter_wave = 10'd63;
      9'd21: quarter_wave = 10'd66;
      9'd22: quarter_wave = 10'd69;
      9'd23: quarter_wave = 10'd72;
      9'd24: quarter_wave = 10'd75;
      9'd25: quarter_wave = 10'd78;
      9'd26: quarter_wave = 10'd81;
      9'd27: quarter_wave = 10'd84;
      9'd28: quarter_wave = 10'd88;
      9'd29: quarter_wave = 10'd91;
      9'd30: quarter_wave = 10'd94;
      9'd31: quarter_wave = 10'd97;
      9'd32: quarter_wave = 10'd100;
      9'd33: quarter_wave = 10'd103;
      9'd34: quarter_wave = 10'd106;
      9'd35: quarter_wave = 10'd109;
      9'd36: quarter_wave = 10'd112;
      9'd37: quarter_wave = 10'd115;
      9'd38: quarter_wave = 10'd118;
      9'd39: quarter_wave = 10'd121;
      9'd40: quarter_wave = 10'd124;
      9'd41: quarter_wave = 10'd127;
      9'd42: quarter_wave = 10'd130;
      9'd43: quarter_wave = 10'd134;
      9'd44: quarter_wave = 10'd137;
      9'd45: quarter_wave = 10'd140;
      9'd46: quarter_wave = 10'd143;
      9'd47: quarter_wave = 10'd146;
      9'd48: quarter_wave = 10'd149;
      9'd49: quarter_wave = 10'd152;
      9'd50: quarter_wave = 10'd155;
      9'd51: quarter_wave = 10'd158;
      9'd52: quarter_wave = 10'd161;
      9'd53: quarter_wave = 10'd164;
      9'd54: quarter_wave = 10'd167;
      9'd55: quarter_wave = 10'd170;
      9'd56: quarter_wave = 10'd172;
      9'd57: quarter_wave = 10'd175;
      9'd58: quarter_wave = 10'd178;
      9'd59: quarter_wave = 10'd181;
      9'd60: quarter_wave = 10'd184;
      9'd61: quarter_wave = 10'd187;
      9'd62: quarter_wave = 10'd190;
      9'd63: quarter_wave = 10'd193;
      9'd64: quarter_wave = 10'd196;
      9'd65: quarter_wave = 10'd199;
      9'd66: quarter_wave = 10'd202;
      9'd67: quarter_wave = 10'd205;
      9'd68: quarter_wave = 10'd207;
      9'd69: quarter_wave = 10'd210;
      9'd70: quarter_wave = 10'd213;
      9'd71: quarter_wave = 10'd216;
      9'd72: quarter_wave = 10'd219;
      9'd73: quarter_wave = 10'd222;
      9'd74: quarter_wave = 10'd225;
      9'd75: quarter_wave = 10'd227;
      9'd76: quarter_wave = 10'd230;
      9'd77: quarter_wave = 10'd233;
      9'd78: quarter_wave = 10'd236;
      9'd79: quarter_wave = 10'd239;
      9'd80: quarter_wave = 10'd241;
      9'd81: quarter_wave = 10'd244;
      9'd82: quarter_wave = 10'd247;
      9'd83: quarter_wave = 10'd250;
      9'd84: quarter_wave = 10'd252;
      9'd85: quarter_wave = 10'd255;
      9'd86: quarter_wave = 10'd258;
      9'd87: quarter_wave = 10'd261;
      9'd88: quarter_wave = 10'd263;
      9'd89: quarter_wave = 10'd266;
      9'd90: quarter_wave = 10'd269;
      9'd91: quarter_wave = 10'd271;
      9'd92: quarter_wave = 10'd274;
      9'd93: quarter_wave = 10'd277;
      9'd94: quarter_wave = 10'd279;
      9'd95: quarter_wave = 10'd282;
      9'd96: quarter_wave = 10'd284;
      9'd97: quarter_wave = 10'd287;
      9'd98: quarter_wave = 10'd290;
      9'd99: quarter_wave = 10'd292;
      9'd100: quarter_wave = 10'd295;
      9'd101: quarter_wave = 10'd297;
      9'd102: quarter_wave = 10'd300;
      9'd103: quarter_wave = 10'd302;
      9'd104: quarter_wave = 10'd305;
      9'd105: quarter_wave = 10'd308;
      9'd106: quarter_wave = 10'd310;
      9'd107: quarter_wave = 10'd313;
      9'd108: quarter_wave = 10'd315;
      9'd109: quarter_wave = 10'd317;
      9'd110: quarter_wave = 10'd320;
      9'd111: quarter_wave = 10'd322;
      9'd112: quarter_wave = 10'd325;
      9'd113: quarter_wave = 10'd327;
      9'd114: quarter_wave = 10'd330;
      9'd115: quarter_wave = 10'd332;
      9'd116: quarter_wave = 10'd334;
      9'd117: quarter_wave = 10'd337;
      9'd118: quarter_wave = 10'd339;
      9'd119: quarter_wave = 10'd342;
      9'd120: quarter_wave = 10'd344;
      9'd121: quarter_wave = 10'd346;
      9'd122: quarter_wave = 10'd348;
      9'd123: quarter_wave = 10'd351;
      9'd124: quarter_wave = 10'd353;
      9'd125: quarter_wave = 10'd355;
      9'd126: quarter_wave = 10'd358;
      9'd127: quarter_wave = 10'd360;
      9'd128: quarter_wave = 10'd362;
      9'd129: quarter_wave = 10'd364;
      9'd130: quarter_wave = 10'd366;
      9'd131: quarter_wave = 10'd369;
      9'd132: quarter_wave = 10'd371;
      9'd133: quarter_wave = 10'd373;
      9'd134: quarter_wave = 10'd375;
      9'd135: quarter_wave = 10'd377;
      9'd136: quarter_wave = 10'd379;
      9'd137: quarter_wave = 10'd381;
      9'd138: quarter_wave = 10'd384;
      9'd139: quarter_wave = 10'd386;
      9'd140: quarter_wave = 10'd388;
      9'd141: quarter_wave = 10'd390;
      9'd142: quarter_wave = 10'd392;
      9'd143: quarter_wave = 10'd394;
      9'd144: quarter_wave = 10'd396;
      9'd145: quarter_wave = 10'd398;
      9'd146: quarter_wave = 10'd400;
      9'd147: quarter_wave = 10'd402;
      9'd148: quarter_wave = 10'd404;
      9'd149: quarter_wave = 10'd406;
      9'd150: quarter_wave = 10'd407;
      9'd151: quarter_wave = 10'd409;
      9'd152: quarter_wave = 10'd411;
      9'd153: quarter_wave = 10'd413;
      9'd154: quarter_wave = 10'd415;
      9'd155: quarter_wave = 10'd417;
      9'd156: quarter_wave = 10'd419;
      9'd157: quarter_wave = 10'd420;
      9'd158: quarter_wave = 10'd422;
      9'd159: quarter_wave = 10'd424;
      9'd160: quarter_wave = 10'd426;
      9'd161: quarter_wave = 10'd427;
      9'd162: quarter_wave = 10'd429;
      9'd163: quarter_wave = 10'd431;
      9'd164: quarter_wave = 10'd433;
      9'd165: quarter_wave = 10'd434;
      9'd166: quarter_wave = 10'd436;
      9'd167: quarter_wave = 10'd438;
      9'd168: quarter_wave = 10'd439;
      9'd169: quarter_wave = 10'd441;
      9'd170: quarter_wave = 10'd442;
      9'd171: quarter_wave = 10'd444;
      9'd172: quarter_wave = 10'd445;
      9'd173: quarter_wave = 10'd447;
      9'd174: quarter_wave = 10'd449;
      9'd175: quarter_wave = 10'd450;
      9'd176: quarter_wave = 10'd452;
      9'd177: quarter_wave = 10'd453;
      9'd178: quarter_wave = 10'd454;
      9'd179: quarter_wave = 10'd456;
      9'd180: quarter_wave = 10'd457;
      9'd181: quarter_wave = 10'd459;
      9'd182: quarter_wave = 10'd460;
      9'd183: quarter_wave = 10'd461;
      9'd184: quarter_wave = 10'd463;
      9'd185: quarter_wave = 10'd464;
      9'd186: quarter_wave = 10'd465;
      9'd187: quarter_wave = 10'd467;
      9'd188: quarter_wave = 10'd468;
      9'd189: quarter_wave = 10'd469;
      9'd190: quarter_wave = 10'd471;
      9'd191: quarter_wave = 10'd472;
      9'd192: quarter_wave = 10'd473;
      9'd193: quarter_wave = 10'd474;
      9'd194: quarter_wave = 10'd475;
      9'd195: quarter_wave = 10'd477;
      9'd196: quarter_wave = 10'd478;
      9'd197: quarter_wave = 10'd479;
      9'd198: quarter_wave = 10'd480;
      9'd199: quarter_wave = 10'd481;
      9'd200: quarter_wave = 10'd482;
      9'd201: quarter_wave = 10'd483;
      9'd202: quarter_wave = 10'd484;
      9'd203: quarter_wave = 10'd485;
      9'd204: quarter_wave = 10'd486;
      9'd205: quarter_wave = 10'd487;
      9'd206: quarter_wave = 10'd488;
      9'd207: quarter_wave = 10'd489;
      9'd208: quarter_wave = 10'd490;
      9'd209: quarter_wave = 10'd491;
      9'd210: quarter_wave = 10'd492;
      9'd211: quarter_wave = 10'd493;
      9'd212: quarter_wave = 10'd493;
      9'd213: quarter_wave = 10'd494;
      9'd214: quarter_wave = 10'd495;
      9'd215: quarter_wave = 10'd496;
      9'd216: quarter_wave = 10'd497;
      9'd217: quarter_wave = 10'd497;
      9'd218: quarter_wave = 10'd498;
      9'd219: quarter_wave = 10'd499;
      9'd220: quarter_wave = 10'd500;
      9'd221: quarter_wave = 10'd500;
      9'd222: quarter_wave = 10'd501;
      9'd223: quarter_wave = 10'd502;
      9'd224: quarter_wave = 10'd502;
      9'd225: quarter_wave = 10'd503;
      9'd226: quarter_wave = 10'd503;
      9'd227: quarter_wave = 10'd504;
      9'd228: quarter_wave = 10'd504;
      9'd229: quarter_wave = 10'd505;
      9'd230: quarter_wave = 10'd505;
      9'd231: quarter_wave = 10'd506;
      9'd232: quarter_wave = 10'd506;
      9'd233: quarter_wave = 10'd507;
      9'd234: quarter_wave = 10'd507;
      9'd235: quarter_wave = 10'd508;
      9'd236: quarter_wave = 10'd508;
      9'd237: quarter_wave = 10'd509;
      9'd238: quarter_wave = 10'd509;
      9'd239: quarter_wave = 10'd509;
      9'd240: quarter_wave = 10'd510;
      9'd241: quarter_wave = 10'd510;
      9'd242: quarter_wave = 10'd510;
      9'd243: quarter_wave = 10'd510;
      9'd244: quarter_wave = 10'd511;
      9'd245: quarter_wave = 10'd511;
      9'd246: quarter_wave = 10'd511;
      9'd247: quarter_wave = 10'd511;
      9'd248: quarter_wave = 10'd511;
      9'd249: quarter_wave = 10'd512;
      9'd250: quarter_wave = 10'd512;
      9'd251: quarter_wave = 10'd512;
      9'd252: quarter_wave = 10'd512;
      9'd253: quarter_wave = 10'd512;
      9'd254: quarter_wave = 10'd512;
      9'd255: quarter_wave = 10'd512;
      9'd256: quarter_wave = 10'd512;
      default: quarter_wave = 10'd0;
      // end quarter-wave table
    endcase
  endfunction

  // register the timing word pin
  always_ff @(posedge clk) begin
    pending_word <= timing_word;
  end

  // take the pending word at the ramp start
  trb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (block_start | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_word <= pending_word;
  end

  // count the words of the block
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_index <= 6'd0;
    end else if (block_start) begin
      word_valid <= 1'b1;
      word_index <= 6'd0;
    end else if (word_valid) begin
      word_valid <= word_index != 6'd63;
      word_index <= word_index + 6'd1;
    end
  end

  // delay valid and start with the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 3'b000;
      stage_start <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[2:1], word_valid};
      stage_start <= {stage_start[2:1], word_valid & (word_index == 6'd0)};
    end
  end

  assign phasor_start = stage_start[3];

  // form the base phase and the multiples (stage 1)
  assign word_offset = {~word_index[5], word_index[4:0]};
  assign base_product = 13'(signed'(active_word[12:0]) * signed'(word_offset));

  trb_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (word_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  // Low bits of the odd multiples equal those of T or 3T and are stored once.
  always_ff @(posedge base_clk) begin
    base_phase <= base_product;
    word_copy <= active_word;
    word_triple <= 15'(({active_word[14:0], 1'b0} + active_word) >> 1);
    word_quintuple <= 14'(({active_word[13:0], 2'b00} + active_word) >> 2);
    word_septuple <= 14'(({active_word[12:0], 3'b000} - active_word) >> 2);
  end

  assign multiple[0] = 16'd0;
  assign multiple[1] = word_copy;
  assign multiple[2] = {word_copy[14:0], 1'b0};
  assign multiple[3] = {word_triple, word_copy[0]};
  assign multiple[4] = {word_copy[13:0], 2'b00};
  assign multiple[5] = {word_quintuple, word_copy[1:0]};
  assign multiple[6] = {word_triple[14:1], word_copy[0], 1'b0};
  assign multiple[7] = {word_septuple, word_triple[1], word_copy[0]};

  // round the phase of each bin to the table step (stage 2)
  trb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (stage_valid[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  for (genvar bin = 0; bin < 8; bin++) begin : g_address
    always_ff @(posedge address_clk) begin
      table_address[bin] <= 10'((16'd32 - {base_phase, 3'b000} - multiple[bin]) >> 6);
    end
  end

  // look up and place in the quadrant (stage 3)
  trb_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (phasor_clk)
  );

  for (genvar bin = 0; bin < 8; bin++) begin : g_phasor
    logic [1:0]  quadrant;
    logic [7:0]  fraction;
    logic [10:0] sine_magnitude;
    logic [10:0] cosine_magnitude;
    logic [10:0] cosine_part;
    logic [10:0] sine_part;

    assign quadrant = table_address[bin][9:8];
    assign fraction = table_address[bin][7:0];
    assign sine_magnitude = {1'b0, quarter_wave({1'b0, fraction})};
    assign cosine_magnitude = {1'b0, quarter_wave(9'd256 - {1'b0, fraction})};
    assign cosine_part = quadrant[0] ? sine_magnitude : cosine_magnitude;
    assign sine_part = quadrant[0] ? cosine_magnitude : sine_magnitude;

    always_ff @(posedge phasor_clk) begin
      cosine[bin] <= (quadrant[1] ^ quadrant[0]) ? -cosine_part : cosine_part;
      sine[bin] <= quadrant[1] ? -sine_part : sine_part;
    end
  end

endmodule
