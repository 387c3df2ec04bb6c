library (hn_slice_typical) {
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
}
