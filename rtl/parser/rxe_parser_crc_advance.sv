module rxe_parser_crc_advance (
  input  logic [6:0]  bytes,
  output logic [31:0] power
);

  // x to the power 8 * bytes modulo the crc32c polynomial, reflected
  always_comb begin
    case (bytes)
      7'd0: power = 32'h80000000;
      7'd1: power = 32'h00800000;
      7'd2: power = 32'h00008000;
      7'd3: power = 32'h00000080;
      7'd4: power = 32'h82F63B78;
      7'd5: power = 32'hFBC3FAF9;
      7'd6: power = 32'h8B277743;
      7'd7: power = 32'h52A0C93F;
      7'd8: power = 32'h6EA2D55C;
      7'd9: power = 32'h1C08B7D6;
      7'd10: power = 32'hF56E0EF4;
      7'd11: power = 32'h34019664;
      7'd12: power = 32'hA66805EB;
      7'd13: power = 32'h7A1F6B24;
      7'd14: power = 32'hE75D06AA;
      7'd15: power = 32'hC94EC098;
      7'd16: power = 32'h18B8EA18;
      7'd17: power = 32'h9A9F274A;
      7'd18: power = 32'h2A03AAA3;
      7'd19: power = 32'hB13145F8;
      7'd20: power = 32'h790606FF;
      7'd21: power = 32'hAD045557;
      7'd22: power = 32'h8542BA6D;
      7'd23: power = 32'hDE6B9D0B;
      7'd24: power = 32'h9957C0A6;
      7'd25: power = 32'h8473058E;
      7'd26: power = 32'h2E0AF75A;
      7'd27: power = 32'h3AE9F81C;
      7'd28: power = 32'h5D27E147;
      7'd29: power = 32'h95EC5EB6;
      7'd30: power = 32'h9421797F;
      7'd31: power = 32'h2F1F4950;
      7'd32: power = 32'h510AC59A;
      7'd33: power = 32'hF91BDEEA;
      7'd34: power = 32'h882B9BFC;
      7'd35: power = 32'hBEA58B3E;
      7'd36: power = 32'h9C25531D;
      7'd37: power = 32'hAFEAAEEF;
      7'd38: power = 32'hBD8C7E90;
      7'd39: power = 32'h92157069;
      7'd40: power = 32'h19E65DDE;
      7'd41: power = 32'h7FB2B8D1;
      7'd42: power = 32'h21C7D010;
      7'd43: power = 32'h107F00BF;
      7'd44: power = 32'hEC1631ED;
      7'd45: power = 32'h5CF4F2F8;
      7'd46: power = 32'h79EBC348;
      7'd47: power = 32'hCBDBAEB0;
      7'd48: power = 32'hB2DEA967;
      7'd49: power = 32'hB5BE2920;
      7'd50: power = 32'h200830F7;
      7'd51: power = 32'h278403AE;
      7'd52: power = 32'h0E148E82;
      7'd53: power = 32'h63C35F01;
      7'd54: power = 32'hF208405C;
      7'd55: power = 32'h1C941D43;
      7'd56: power = 32'h52377A55;
      7'd57: power = 32'h6486F9B5;
      7'd58: power = 32'h8780E02C;
      7'd59: power = 32'h6D79C1EE;
      7'd60: power = 32'h4F256EFC;
      7'd61: power = 32'hBE6285CB;
      7'd62: power = 32'h5ABAEF7A;
      7'd63: power = 32'h1A20C6DA;
      7'd64: power = 32'hB82BE955;
      default: power = 32'h80000000;
    endcase
  end

endmodule
