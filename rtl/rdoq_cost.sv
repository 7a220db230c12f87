// Rate of one CDF symbol in 1/512 bit from its probability.
module rdoq_cost (
  input  logic signed [16:0] probability,   // v[y] - v[y-1]
  output logic [12:0] cost
);

  // floor(512 * log2(1 + f/64) + 0.5)
  function automatic logic [8:0] log2_table(input logic [5:0] f);
    case (f)
      6'd0: return 9'd0;
      6'd1: return 9'd11;
      6'd2: return 9'd23;
      6'd3: return 9'd34;
      6'd4: return 9'd45;
      6'd5: return 9'd56;
      6'd6: return 9'd66;
      6'd7: return 9'd77;
      6'd8: return 9'd87;
      6'd9: return 9'd97;
      6'd10: return 9'd107;
      6'd11: return 9'd117;
      6'd12: return 9'd127;
      6'd13: return 9'd137;
      6'd14: return 9'd146;
      6'd15: return 9'd156;
      6'd16: return 9'd165;
      6'd17: return 9'd174;
      6'd18: return 9'd183;
      6'd19: return 9'd192;
      6'd20: return 9'd201;
      6'd21: return 9'd210;
      6'd22: return 9'd218;
      6'd23: return 9'd227;
      6'd24: return 9'd235;
      6'd25: return 9'd244;
      6'd26: return 9'd252;
      6'd27: return 9'd260;
      6'd28: return 9'd268;
      6'd29: return 9'd276;
      6'd30: return 9'd284;
      6'd31: return 9'd292;
      6'd32: return 9'd300;
      6'd33: return 9'd307;
      6'd34: return 9'd315;
      6'd35: return 9'd322;
      6'd36: return 9'd330;
      6'd37: return 9'd337;
      6'd38: return 9'd344;
      6'd39: return 9'd351;
      6'd40: return 9'd359;
      6'd41: return 9'd366;
      6'd42: return 9'd373;
      6'd43: return 9'd380;
      6'd44: return 9'd387;
      6'd45: return 9'd393;
      6'd46: return 9'd400;
      6'd47: return 9'd407;
      6'd48: return 9'd413;
      6'd49: return 9'd420;
      6'd50: return 9'd426;
      6'd51: return 9'd433;
      6'd52: return 9'd439;
      6'd53: return 9'd446;
      6'd54: return 9'd452;
      6'd55: return 9'd458;
      6'd56: return 9'd464;
      6'd57: return 9'd470;
      6'd58: return 9'd477;
      6'd59: return 9'd483;
      6'd60: return 9'd489;
      6'd61: return 9'd494;
      6'd62: return 9'd500;
      default: return 9'd506;
    endcase
  endfunction

  logic [15:0] q;
  logic [3:0] leading;
  logic [3:0] whole_bits;
  logic [5:0] fraction;

  // A loaded CDF may be out of order, so a probability of zero or less counts as 1.
  assign q = (probability > 17'sd0) ? probability[15:0] : 16'd1;

  // LEADING ONE
  always_comb begin
    leading = '0;
    for (int i = 1; i < 16; i++) begin
      if (q[i]) begin
        leading = 4'(i);
      end
    end
  end

  // FRACTION AND TABLE
  assign whole_bits = 4'd15 - leading;
  assign fraction = 6'((q << whole_bits) >> 9);
  assign cost = {whole_bits, 9'd0} - {4'd0, log2_table(fraction)};

endmodule
