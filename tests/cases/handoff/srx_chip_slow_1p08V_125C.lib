/* Slow model cut down to the ports of the sign-off excerpt, with the setup arc of adc_a[7] falling 0.5 ns above the layout's */
library (srx_chip_slow_1p08V_125C) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (behind_joint_inputs, pin, boolean);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("IOVDD", 1.08);
  voltage_map("IOVSS", 0.00);
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.036213,0.12,0.24,0.48,0.6,1.2,2.317641");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.036213,0.12,0.24,0.48,0.6,1.2,2.317641");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.48,1.2,2.317641");
    index_2("0.392,3.0000001,7.0000003,12.0000006,15.0000007");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0.392,1,3.0000001,7.0000003,9.0000004,12.0000006,15.0000007");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.48,1.2,2.317641");
    index_2("0.392,3.0000001,12.0000006,15.0000007");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.036213,0.12,0.24,0.48,0.6,1.2,2.317641");
    index_2("0,0.036213,0.12,0.24,0.48,0.6,1.2,2.317641");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1.2,2.317641");
    index_2("0.392,3.0000001,7.0000003,12.0000006,15.0000007");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1.2,2.317641");
    index_2("0.392,3.0000001,12.0000006,15.0000007");
  }
  type ("adc_a") {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
  }

  cell ("srx_chip") {
    area : 4895148.269;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("IOVDD") {
      pg_type : primary_power;
      voltage_name : "IOVDD";
    }
    pg_pin("IOVSS") {
      pg_type : primary_ground;
      voltage_name : "IOVSS";
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("adc_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6360;
      rise_capacitance : 0.636025;
      rise_capacitance_range (0.586715, 0.636025);
      fall_capacitance : 0.624784;
      fall_capacitance_range (0.588944, 0.624784);
      max_transition : 2.31764;
      timing() {
        related_pin : "adc_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("-0.11676,-0.12604,-0.1475,-0.19996,-0.33653,-0.42117,-0.84165,-1.60963");
        }
        fall_constraint(template_1) {
 values("0.97809,0.98738,1.00887,1.0615,1.19817,1.28281,1.70327,2.47118");
        }
      }
      timing() {
        related_pin : "adc_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("8.57795");
        }
        fall_constraint(scalar) {
          values("8.57795");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("1.21007,1.21171,1.21553,1.2187,1.22205,1.22398,1.23304,1.24894");
        }
        cell_fall(template_2) {
 values("1.71606,1.727,1.7523,1.80792,1.94785,2.03442,2.46395,3.24777");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("1.8466,1.84826,1.85209,1.85526,1.85862,1.86054,1.8696,1.88544");
        }
        cell_fall(template_2) {
 values("2.34132,2.35226,2.37756,2.43336,2.57339,2.65995,3.08948,3.87329");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6360;
      rise_capacitance : 0.636025;
      rise_capacitance_range (0.586715, 0.636025);
      fall_capacitance : 0.624784;
      fall_capacitance_range (0.588944, 0.624784);
      max_transition : 2.31764;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.26628,0.26629,0.2663,0.26624,0.26626,0.26625,0.26623,0.26619");
        }
        fall_constraint(template_1) {
 values("0.88871,0.89607,0.91311,0.96293,1.101,1.18677,1.61229,2.38784");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("7.32201");
        }
        fall_constraint(scalar) {
          values("7.32201");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("1.81861,1.82191,1.82953,1.83512,1.83737,1.83805,1.8417,1.84893");
        }
        cell_fall(template_2) {
 values("2.38321,2.39389,2.41861,2.47386,2.61404,2.70047,3.10437,3.11159");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("3.13914,3.14244,3.15007,3.1556,3.15787,3.15855,3.16217,3.16936");
        }
        cell_fall(template_2) {
 values("3.53207,3.54273,3.5674,3.6228,3.76312,3.84957,4.27874,5.06152");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6360;
      rise_capacitance : 0.636025;
      rise_capacitance_range (0.586715, 0.636025);
      fall_capacitance : 0.624784;
      fall_capacitance_range (0.588944, 0.624784);
      max_transition : 2.31764;
      timing() {
        related_pin : "ring_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("-0.30091,-0.31019,-0.33165,-0.3841,-0.52065,-0.60528,-1.02569,-1.79352");
        }
        fall_constraint(template_1) {
 values("0.84879,0.85807,0.87956,0.93219,1.06884,1.15346,1.57386,2.34161");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("9.44943");
        }
        fall_constraint(scalar) {
          values("9.44943");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("1.15653,1.15818,1.162,1.16517,1.16855,1.17049,1.17962,1.19568");
        }
        cell_fall(template_2) {
 values("1.69758,1.70852,1.73382,1.78944,1.92936,2.01594,2.44547,3.2293");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("1.24866,1.25031,1.25416,1.25732,1.2607,1.26265,1.27177,1.28777");
        }
        cell_fall(template_2) {
 values("1.78508,1.79601,1.82131,1.87711,2.01714,2.10371,2.53323,3.31704");
        }
      }
    }
    pin("ring_cs") {
      direction : input;
      capacitance : 0.6360;
      rise_capacitance : 0.636025;
      rise_capacitance_range (0.586715, 0.636025);
      fall_capacitance : 0.624784;
      fall_capacitance_range (0.588944, 0.624784);
      max_transition : 2.31764;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(template_6) {
 values("-3.05683,-3.06012,-3.06772,-3.07328,-3.07563,-3.07625,-3.07963,-3.08637",\
 "-3.05517,-3.05847,-3.06607,-3.07163,-3.07398,-3.07459,-3.07797,-3.08472",\
 "-3.05133,-3.05462,-3.06223,-3.06779,-3.07013,-3.07075,-3.07413,-3.08088",\
 "-3.04817,-3.05146,-3.05906,-3.06462,-3.06697,-3.06759,-3.07096,-3.07771",\
 "-3.04478,-3.04808,-3.05568,-3.06124,-3.06359,-3.0642,-3.06758,-3.07433",\
 "-3.04284,-3.04613,-3.05374,-3.05929,-3.06164,-3.06226,-3.06564,-3.07238",\
 "-3.03372,-3.03701,-3.04462,-3.05017,-3.05252,-3.05314,-3.05652,-3.06326",\
 "-3.01772,-3.02101,-3.02862,-3.03417,-3.03652,-3.03714,-3.04052,-3.04726");
        }
        fall_constraint(template_6) {
 values("-3.81584,-3.82631,-3.85056,-3.90543,-4.04611,-4.13258,-4.56184,-5.34454",\
 "-3.81418,-3.82466,-3.8489,-3.90377,-4.04445,-4.13093,-4.56019,-5.34289",\
 "-3.81034,-3.82082,-3.84506,-3.89993,-4.04061,-4.12709,-4.55635,-5.33905",\
 "-3.80718,-3.81765,-3.8419,-3.89677,-4.03744,-4.12392,-4.55318,-5.33588",\
 "-3.80379,-3.81427,-3.83851,-3.89338,-4.03406,-4.12054,-4.5498,-5.3325",\
 "-3.80185,-3.81233,-3.83657,-3.89144,-4.03212,-4.11859,-4.54786,-5.33056",\
 "-3.79273,-3.80321,-3.82745,-3.88232,-4.023,-4.10947,-4.53874,-5.32144",\
 "-3.77673,-3.78721,-3.81145,-3.86632,-4.007,-4.09347,-4.52274,-5.30544");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(template_6) {
 values("8.05727,8.06056,8.06816,8.07365,8.076,8.07662,8.07997,8.08667",\
 "8.05562,8.05891,8.06652,8.072,8.07436,8.07497,8.07832,8.08503",\
 "8.05181,8.0551,8.0627,8.06819,8.07054,8.07116,8.07451,8.08121",\
 "8.04863,8.05192,8.05953,8.06501,8.06737,8.06798,8.07133,8.07804",\
 "8.04525,8.04855,8.05615,8.06164,8.06399,8.0646,8.06795,8.07466",\
 "8.04331,8.0466,8.05421,8.05969,8.06205,8.06266,8.06601,8.07272",\
 "8.03418,8.03748,8.04508,8.05057,8.05292,8.05353,8.05688,8.06359",\
 "8.01812,8.02141,8.02902,8.0345,8.03686,8.03747,8.04082,8.04753");
        }
        fall_constraint(template_6) {
 values("8.46308,8.47354,8.49774,8.55277,8.69359,8.78007,9.20933,9.99199",\
 "8.46143,8.47189,8.4961,8.55112,8.69194,8.77842,9.20769,9.99035",\
 "8.45762,8.46808,8.49228,8.54731,8.68813,8.77461,9.20387,9.98653",\
 "8.45445,8.4649,8.48911,8.54413,8.68495,8.77143,9.2007,9.98336",\
 "8.45107,8.46153,8.48573,8.54076,8.68158,8.76806,9.19732,9.97998",\
 "8.44913,8.45958,8.48379,8.53881,8.67963,8.76611,9.19538,9.97804",\
 "8.44,8.45046,8.47466,8.52969,8.67051,8.75699,9.18625,9.96891",\
 "8.42394,8.4344,8.4586,8.51363,8.65444,8.74092,9.17019,9.95285");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.3920;
      rise_capacitance : 0.392000;
      rise_capacitance_range (0.392000, 0.392000);
      fall_capacitance : 0.392000;
      fall_capacitance_range (0.392000, 0.392000);
      max_transition : 1.20000;
      max_capacitance : 2.09528;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("8.25147,8.83727,9.56338,10.41916,10.92851",\
 "8.27022,8.85602,9.58213,10.43792,10.94727",\
 "8.27456,8.86035,9.58647,10.44225,10.9516",\
 "8.28178,8.86758,9.59369,10.44947,10.95882");
        }
        rise_transition(template_4) {
 values("0.42251,0.57077,1.09874,2.18673,2.73559,3.57912,4.42853");
        }
        cell_fall(template_5) {
 values("8.21681,8.70013,10.15456,10.64476",\
 "8.23557,8.71888,10.17331,10.66351",\
 "8.2399,8.72321,10.17765,10.66784",\
 "8.24712,8.73044,10.18487,10.67507");
        }
        fall_transition(template_4) {
 values("0.56445,0.67149,1.08455,2.07633,2.60078,3.40607,4.20914");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("8.366,8.95176,9.67785,10.53373,11.0429",\
 "8.38473,8.97049,9.69659,10.55246,11.06163",\
 "8.38903,8.97479,9.70089,10.55676,11.06594",\
 "8.39622,8.98198,9.70808,10.56395,11.07313");
        }
        rise_transition(template_4) {
 values("0.42252,0.57077,1.09874,2.1868,2.73566,3.57962,4.42915");
        }
        cell_fall(template_5) {
 values("8.30535,8.78874,10.24297,10.73329",\
 "8.32408,8.80748,10.2617,10.75202",\
 "8.32838,8.81178,10.26601,10.75632",\
 "8.33557,8.81897,10.27319,10.76351");
        }
        fall_transition(template_4) {
 values("0.56453,0.67156,1.08457,2.07645,2.6011,3.40648,4.20974");
        }
      }
    }
    bus("adc_a") {
      bus_type : adc_a;
      direction : input;
      capacitance : 0.0000;
    pin("adc_a[7]") {
      direction : input;
      capacitance : 0.6360;
      rise_capacitance : 0.636025;
      rise_capacitance_range (0.586715, 0.636025);
      fall_capacitance : 0.624784;
      fall_capacitance_range (0.588944, 0.624784);
      max_transition : 2.31764;
      timing() {
        related_pin : "adc_clk";
        timing_type : hold_rising;
        rise_constraint(template_6) {
 values("-2.37454,-2.37661,-2.3814,-2.38512,-2.38811,-2.38978,-2.39784,-2.4106",\
 "-2.37288,-2.37495,-2.37974,-2.38346,-2.38646,-2.38813,-2.39619,-2.40894",\
 "-2.36905,-2.37112,-2.37591,-2.37963,-2.38263,-2.38429,-2.39236,-2.40511",\
 "-2.36588,-2.36795,-2.37274,-2.37646,-2.37946,-2.38113,-2.38919,-2.40194",\
 "-2.36252,-2.36459,-2.36938,-2.3731,-2.3761,-2.37777,-2.38583,-2.39858",\
 "-2.3606,-2.36267,-2.36746,-2.37117,-2.37417,-2.37584,-2.3839,-2.39666",\
 "-2.35154,-2.35361,-2.3584,-2.36212,-2.36512,-2.36679,-2.37485,-2.3876",\
 "-2.3357,-2.33777,-2.34256,-2.34628,-2.34928,-2.35094,-2.35901,-2.37176");
        }
        fall_constraint(template_6) {
 values("-3.10868,-3.11964,-3.14501,-3.20068,-3.34057,-3.42707,-3.85651,-4.64036",\
 "-3.10703,-3.11799,-3.14336,-3.19902,-3.33892,-3.42541,-3.85486,-4.6387",\
 "-3.10319,-3.11416,-3.13952,-3.19519,-3.33508,-3.42158,-3.85102,-4.63487",\
 "-3.10003,-3.11099,-3.13636,-3.19202,-3.33192,-3.41842,-3.84786,-4.6317",\
 "-3.09667,-3.10763,-3.133,-3.18866,-3.32856,-3.41505,-3.8445,-4.62834",\
 "-3.09474,-3.1057,-3.13107,-3.18674,-3.32663,-3.41313,-3.84257,-4.62641",\
 "-3.08569,-3.09665,-3.12202,-3.17768,-3.31757,-3.40407,-3.83352,-4.61736",\
 "-3.06984,-3.08081,-3.10617,-3.16184,-3.30173,-3.38823,-3.81768,-4.60152");
        }
      }
      timing() {
        related_pin : "adc_clk";
        timing_type : setup_rising;
        rise_constraint(template_6) {
 values("2.4785,2.48057,2.48538,2.48906,2.49206,2.49372,2.50178,2.51449",\
 "2.47685,2.47893,2.48373,2.48742,2.49041,2.49208,2.50013,2.51285",\
 "2.47304,2.47512,2.47992,2.48361,2.4866,2.48827,2.49632,2.50904",\
 "2.46987,2.47195,2.47675,2.48043,2.48343,2.48509,2.49315,2.50586",\
 "2.46651,2.46859,2.47339,2.47708,2.48007,2.48174,2.48979,2.50251",\
 "2.46459,2.46666,2.47146,2.47515,2.47815,2.47981,2.48786,2.50058",\
 "2.45553,2.4576,2.4624,2.46609,2.46909,2.47075,2.4788,2.49152",\
 "2.43962,2.4417,2.4465,2.45019,2.45318,2.45485,2.4629,2.47562");
        }
        fall_constraint(template_6) {
 values("3.73906,3.75003,3.77539,3.83124,3.97123,4.05773,4.48716,5.27099",\
 "3.73742,3.74838,3.77375,3.8296,3.96959,4.05608,4.48552,5.26935",\
 "3.73361,3.74457,3.76994,3.82578,3.96577,4.05227,4.48171,5.26554",\
 "3.73043,3.7414,3.76676,3.82261,3.9626,4.0491,4.47854,5.26237",\
 "3.72708,3.73804,3.76341,3.81926,3.95925,4.04574,4.47518,5.25901",\
 "3.72515,3.73611,3.76148,3.81733,3.95732,4.04381,4.47325,5.25708",\
 "3.71609,3.72705,3.75242,3.80827,3.94826,4.03476,4.46419,5.24802",\
 "3.70019,3.71115,3.73652,3.79237,3.93236,4.01885,4.44829,5.23212");
        }
      }
    }
    }
  }

}
