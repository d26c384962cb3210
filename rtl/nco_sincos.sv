// ============================================================================
// nco_sincos.sv : carrier cosine and sine from a quarter-wave table
// ============================================================================
module nco_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]        phase,
  // verilator lint_on UNUSEDSIGNAL
  output logic               out_valid,
  output logic signed [11:0] cos_out,
  output logic signed [11:0] sin_out
);

  // ------------------------------------------------------------------ quarter-wave table
  // Entry n is round(2047 sin(2 pi n / 1024)) for n = 0 to 256.
  function automatic logic [10:0] quarter_sine(input logic [8:0] index);
    logic [10:0] entry;
    case (index)
      9'd0   : entry = 11'd0;
      9'd1   : entry = 11'd13;
      9'd2   : entry = 11'd25;
      9'd3   : entry = 11'd38;
      9'd4   : entry = 11'd50;
      9'd5   : entry = 11'd63;
      9'd6   : entry = 11'd75;
      9'd7   : entry = 11'd88;
      9'd8   : entry = 11'd100;
      9'd9   : entry = 11'd113;
      9'd10  : entry = 11'd126;
      9'd11  : entry = 11'd138;
      9'd12  : entry = 11'd151;
      9'd13  : entry = 11'd163;
      9'd14  : entry = 11'd176;
      9'd15  : entry = 11'd188;
      9'd16  : entry = 11'd201;
      9'd17  : entry = 11'd213;
      9'd18  : entry = 11'd226;
      9'd19  : entry = 11'd238;
      9'd20  : entry = 11'd251;
      9'd21  : entry = 11'd263;
      9'd22  : entry = 11'd275;
      9'd23  : entry = 11'd288;
      9'd24  : entry = 11'd300;
      9'd25  : entry = 11'd313;
      9'd26  : entry = 11'd325;
      9'd27  : entry = 11'd338;
      9'd28  : entry = 11'd350;
      9'd29  : entry = 11'd362;
      9'd30  : entry = 11'd375;
      9'd31  : entry = 11'd387;
      9'd32  : entry = 11'd399;
      9'd33  : entry = 11'd412;
      9'd34  : entry = 11'd424;
      9'd35  : entry = 11'd436;
      9'd36  : entry = 11'd449;
      9'd37  : entry = 11'd461;
      9'd38  : entry = 11'd473;
      9'd39  : entry = 11'd485;
      9'd40  : entry = 11'd497;
      9'd41  : entry = 11'd510;
      9'd42  : entry = 11'd522;
      9'd43  : entry = 11'd534;
      9'd44  : entry = 11'd546;
      9'd45  : entry = 11'd558;
      9'd46  : entry = 11'd570;
      9'd47  : entry = 11'd582;
      9'd48  : entry = 11'd594;
      9'd49  : entry = 11'd606;
      9'd50  : entry = 11'd618;
      9'd51  : entry = 11'd630;
      9'd52  : entry = 11'd642;
      9'd53  : entry = 11'd654;
      9'd54  : entry = 11'd666;
      9'd55  : entry = 11'd678;
      9'd56  : entry = 11'd690;
      9'd57  : entry = 11'd701;
      9'd58  : entry = 11'd713;
      9'd59  : entry = 11'd725;
      9'd60  : entry = 11'd737;
      9'd61  : entry = 11'd748;
      9'd62  : entry = 11'd760;
      9'd63  : entry = 11'd772;
      9'd64  : entry = 11'd783;
      9'd65  : entry = 11'd795;
      9'd66  : entry = 11'd807;
      9'd67  : entry = 11'd818;
      9'd68  : entry = 11'd830;
      9'd69  : entry = 11'd841;
      9'd70  : entry = 11'd852;
      9'd71  : entry = 11'd864;
      9'd72  : entry = 11'd875;
      9'd73  : entry = 11'd887;
      9'd74  : entry = 11'd898;
      9'd75  : entry = 11'd909;
      9'd76  : entry = 11'd920;
      9'd77  : entry = 11'd932;
      9'd78  : entry = 11'd943;
      9'd79  : entry = 11'd954;
      9'd80  : entry = 11'd965;
      9'd81  : entry = 11'd976;
      9'd82  : entry = 11'd987;
      9'd83  : entry = 11'd998;
      9'd84  : entry = 11'd1009;
      9'd85  : entry = 11'd1020;
      9'd86  : entry = 11'd1031;
      9'd87  : entry = 11'd1042;
      9'd88  : entry = 11'd1052;
      9'd89  : entry = 11'd1063;
      9'd90  : entry = 11'd1074;
      9'd91  : entry = 11'd1085;
      9'd92  : entry = 11'd1095;
      9'd93  : entry = 11'd1106;
      9'd94  : entry = 11'd1116;
      9'd95  : entry = 11'd1127;
      9'd96  : entry = 11'd1137;
      9'd97  : entry = 11'd1148;
      9'd98  : entry = 11'd1158;
      9'd99  : entry = 11'd1168;
      9'd100 : entry = 11'd1179;
      9'd101 : entry = 11'd1189;
      9'd102 : entry = 11'd1199;
      9'd103 : entry = 11'd1209;
      9'd104 : entry = 11'd1219;
      9'd105 : entry = 11'd1229;
      9'd106 : entry = 11'd1239;
      9'd107 : entry = 11'd1249;
      9'd108 : entry = 11'd1259;
      9'd109 : entry = 11'd1269;
      9'd110 : entry = 11'd1279;
      9'd111 : entry = 11'd1289;
      9'd112 : entry = 11'd1299;
      9'd113 : entry = 11'd1308;
      9'd114 : entry = 11'd1318;
      9'd115 : entry = 11'd1328;
      9'd116 : entry = 11'd1337;
      9'd117 : entry = 11'd1347;
      9'd118 : entry = 11'd1356;
      9'd119 : entry = 11'd1365;
      9'd120 : entry = 11'd1375;
      9'd121 : entry = 11'd1384;
      9'd122 : entry = 11'd1393;
      9'd123 : entry = 11'd1402;
      9'd124 : entry = 11'd1411;
      9'd125 : entry = 11'd1421;
      9'd126 : entry = 11'd1430;
      9'd127 : entry = 11'd1439;
      9'd128 : entry = 11'd1447;
      9'd129 : entry = 11'd1456;
      9'd130 : entry = 11'd1465;
      9'd131 : entry = 11'd1474;
      9'd132 : entry = 11'd1483;
      9'd133 : entry = 11'd1491;
      9'd134 : entry = 11'd1500;
      9'd135 : entry = 11'd1508;
      9'd136 : entry = 11'd1517;
      9'd137 : entry = 11'd1525;
      9'd138 : entry = 11'd1533;
      9'd139 : entry = 11'd1542;
      9'd140 : entry = 11'd1550;
      9'd141 : entry = 11'd1558;
      9'd142 : entry = 11'd1566;
      9'd143 : entry = 11'd1574;
      9'd144 : entry = 11'd1582;
      9'd145 : entry = 11'd1590;
      9'd146 : entry = 11'd1598;
      9'd147 : entry = 11'd1606;
      9'd148 : entry = 11'd1614;
      9'd149 : entry = 11'd1621;
      9'd150 : entry = 11'd1629;
      9'd151 : entry = 11'd1637;
      9'd152 : entry = 11'd1644;
      9'd153 : entry = 11'd1652;
      9'd154 : entry = 11'd1659;
      9'd155 : entry = 11'd1666;
      9'd156 : entry = 11'd1674;
      9'd157 : entry = 11'd1681;
      9'd158 : entry = 11'd1688;
      9'd159 : entry = 11'd1695;
      9'd160 : entry = 11'd1702;
      9'd161 : entry = 11'd1709;
      9'd162 : entry = 11'd1716;
      9'd163 : entry = 11'd1723;
      9'd164 : entry = 11'd1729;
      9'd165 : entry = 11'd1736;
      9'd166 : entry = 11'd1743;
      9'd167 : entry = 11'd1749;
      9'd168 : entry = 11'd1756;
      9'd169 : entry = 11'd1762;
      9'd170 : entry = 11'd1769;
      9'd171 : entry = 11'd1775;
      9'd172 : entry = 11'd1781;
      9'd173 : entry = 11'd1787;
      9'd174 : entry = 11'd1793;
      9'd175 : entry = 11'd1799;
      9'd176 : entry = 11'd1805;
      9'd177 : entry = 11'd1811;
      9'd178 : entry = 11'd1817;
      9'd179 : entry = 11'd1823;
      9'd180 : entry = 11'd1828;
      9'd181 : entry = 11'd1834;
      9'd182 : entry = 11'd1840;
      9'd183 : entry = 11'd1845;
      9'd184 : entry = 11'd1850;
      9'd185 : entry = 11'd1856;
      9'd186 : entry = 11'd1861;
      9'd187 : entry = 11'd1866;
      9'd188 : entry = 11'd1871;
      9'd189 : entry = 11'd1876;
      9'd190 : entry = 11'd1881;
      9'd191 : entry = 11'd1886;
      9'd192 : entry = 11'd1891;
      9'd193 : entry = 11'd1896;
      9'd194 : entry = 11'd1901;
      9'd195 : entry = 11'd1905;
      9'd196 : entry = 11'd1910;
      9'd197 : entry = 11'd1914;
      9'd198 : entry = 11'd1919;
      9'd199 : entry = 11'd1923;
      9'd200 : entry = 11'd1927;
      9'd201 : entry = 11'd1932;
      9'd202 : entry = 11'd1936;
      9'd203 : entry = 11'd1940;
      9'd204 : entry = 11'd1944;
      9'd205 : entry = 11'd1948;
      9'd206 : entry = 11'd1951;
      9'd207 : entry = 11'd1955;
      9'd208 : entry = 11'd1959;
      9'd209 : entry = 11'd1962;
      9'd210 : entry = 11'd1966;
      9'd211 : entry = 11'd1969;
      9'd212 : entry = 11'd1973;
      9'd213 : entry = 11'd1976;
      9'd214 : entry = 11'd1979;
      9'd215 : entry = 11'd1983;
      9'd216 : entry = 11'd1986;
      9'd217 : entry = 11'd1989;
      9'd218 : entry = 11'd1992;
      9'd219 : entry = 11'd1994;
      9'd220 : entry = 11'd1997;
      9'd221 : entry = 11'd2000;
      9'd222 : entry = 11'd2003;
      9'd223 : entry = 11'd2005;
      9'd224 : entry = 11'd2008;
      9'd225 : entry = 11'd2010;
      9'd226 : entry = 11'd2012;
      9'd227 : entry = 11'd2015;
      9'd228 : entry = 11'd2017;
      9'd229 : entry = 11'd2019;
      9'd230 : entry = 11'd2021;
      9'd231 : entry = 11'd2023;
      9'd232 : entry = 11'd2025;
      9'd233 : entry = 11'd2027;
      9'd234 : entry = 11'd2028;
      9'd235 : entry = 11'd2030;
      9'd236 : entry = 11'd2032;
      9'd237 : entry = 11'd2033;
      9'd238 : entry = 11'd2035;
      9'd239 : entry = 11'd2036;
      9'd240 : entry = 11'd2037;
      9'd241 : entry = 11'd2038;
      9'd242 : entry = 11'd2039;
      9'd243 : entry = 11'd2040;
      9'd244 : entry = 11'd2041;
      9'd245 : entry = 11'd2042;
      9'd246 : entry = 11'd2043;
      9'd247 : entry = 11'd2044;
      9'd248 : entry = 11'd2045;
      9'd249 : entry = 11'd2045;
      9'd250 : entry = 11'd2046;
      9'd251 : entry = 11'd2046;
      9'd252 : entry = 11'd2046;
      9'd253 : entry = 11'd2047;
      9'd254 : entry = 11'd2047;
      9'd255 : entry = 11'd2047;
      9'd256 : entry = 11'd2047;
      default : entry = 11'd2047;
    endcase
    return entry;
  endfunction

  // ------------------------------------------------------------------ stage 1: table look-up
  logic [1:0] quadrant;
  logic [8:0] offset;
  logic [8:0] mirror;

  assign quadrant = phase[15:14];
  assign offset   = {1'b0, phase[13:6]};
  assign mirror   = 9'd256 - offset;

  logic        valid_1;
  logic [1:0]  quadrant_1;
  logic [10:0] sine_1;
  logic [10:0] cosine_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      quadrant_1 <= '0;
      sine_1     <= '0;
      cosine_1   <= '0;
    end else begin
      valid_1    <= in_valid;
      quadrant_1 <= quadrant;
      sine_1     <= quarter_sine(offset);
      cosine_1   <= quarter_sine(mirror);
    end
  end

  // ------------------------------------------------------------------ stage 2: quadrant signs
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine_value;
  logic signed [11:0] cos_next;
  logic signed [11:0] sin_next;

  assign sine_value   = $signed({1'b0, sine_1});
  assign cosine_value = $signed({1'b0, cosine_1});

  always_comb begin
    case (quadrant_1)
      2'd0 : begin
        cos_next = cosine_value;
        sin_next = sine_value;
      end
      2'd1 : begin
        cos_next = -sine_value;
        sin_next = cosine_value;
      end
      2'd2 : begin
        cos_next = -cosine_value;
        sin_next = -sine_value;
      end
      default : begin
        cos_next = sine_value;
        sin_next = -cosine_value;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      cos_out   <= '0;
      sin_out   <= '0;
    end else begin
      out_valid <= valid_1;
      cos_out   <= cos_next;
      sin_out   <= sin_next;
    end
  end

endmodule
